include tools/eco.mk

ECO_A ?= build/flow
ECO_B ?= build/eco_b
ECO_START = $(ECO_B)/start
ECO_STAMPS = $(ECO_B)/stamps
ECO_HANDOFF = $(ECO_B)/handoff
ECO_FUNC_SDC = constraints/b/func.sdc
ECO_SHIFT_SDC = constraints/b/shift.sdc
ECO_SDC = constraints/func.sdc constraints/shift.sdc $(ECO_FUNC_SDC) $(ECO_SHIFT_SDC)
ECO_MEMORIES = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
ECO_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
VIEWS ?= $(FLOW_HOME)/platforms/ihp-sg13g2
PYTHON_EXE ?= python3

# The stamp holds the hash of a step's inputs and is rewritten only when that changes.
define eco_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: eco-b gds-b views-b equiv-b signoff-b FORCE
eco-b: $(ECO_B)/9_final.odb
gds-b: $(ECO_B)/9_final.gds
views-b: $(ECO_HANDOFF)/exseq_slice.gds
equiv-b: $(ECO_B)/equiv/passed

# START
# A copy of the routed A layout with its parasitics and synthesis, so that a rebuild of the A stepping
# leaves the B stepping's start alone until it is copied again.
$(ECO_STAMPS)/start: $(ECO_A)/9_final.odb FORCE
	$(call eco_stamp,$(ECO_A)/9_final.def $(ECO_A)/9_final.v $(ECO_A)/9_final_slow.spef $(ECO_A)/9_final_fast.spef \
		$(ECO_A)/synth/synth.v)

$(ECO_START)/9_final.odb: $(ECO_STAMPS)/start
	rm -rf $(ECO_START)
	mkdir -p $(ECO_START)
	cp $(ECO_A)/9_final.def $(ECO_A)/9_final.v $(ECO_A)/9_final_slow.spef $(ECO_A)/9_final_fast.spef $(ECO_START)/
	cp $(ECO_A)/synth/synth.v $(ECO_START)/synth.v
	cp -r $(ECO_A)/synth/stages $(ECO_START)/stages
	cp $(ECO_A)/9_final.odb $@

# ECO
$(ECO_STAMPS)/eco: $(ECO_START)/9_final.odb FORCE
	$(call eco_stamp,$(ECO_START)/9_final.def eco/b_stepping.tcl flow/setup.tcl flow/report.tcl flow/report_brief.tcl \
		constraints/func.sdc $(ECO_FUNC_SDC) flow/net_classes.tcl flow/crosstalk.tcl flow/crosstalk_check.tcl tools/crosstalk.tcl)

$(ECO_B)/9_final.odb: $(ECO_STAMPS)/eco
	RESULTS=$(ECO_B) START=$(ECO_START) SDC=$(ECO_FUNC_SDC) $(call layout,eco/b_stepping.tcl,$(ECO_B)/9_final.log)
	RESULTS=$(ECO_B) SDC=$(ECO_FUNC_SDC) STAGE=eco_b $(call layout,flow/crosstalk.tcl,$(ECO_B)/9_final.crosstalk.log)

# GDS
$(ECO_STAMPS)/gds: $(ECO_B)/9_final.odb FORCE
	$(call eco_stamp,$(ECO_B)/9_final.def flow/merge_gds.py)

# The kit's memory layouts leave their bit cells empty.
$(ECO_B)/9_final.gds: $(ECO_STAMPS)/gds
	$(PYTHON_EXE) flow/merge_gds.py --def $(ECO_B)/9_final.def --top exseq_slice --out $@ \
		--map $(VIEWS)/sg13g2.map --lef $(VIEWS)/lef/sg13g2_tech.lef $(VIEWS)/lef/sg13g2_stdcell.lef \
		$(ECO_MEMORIES:%=$(VIEWS)/lef/%.lef) --gds $(VIEWS)/gds/sg13g2_stdcell.gds $(ECO_MEMORIES:%=$(VIEWS)/gds/%.gds) \
		--allow-empty '^RM_IHPSG13_1P_BITKIT_' > $(ECO_B)/9_final.gds.log 2>&1

# HAND-OFF VIEWS
$(ECO_STAMPS)/handoff: $(ECO_B)/9_final.gds FORCE
	$(call eco_stamp,$(ECO_B)/9_final.def $(ECO_B)/9_final.v $(ECO_B)/9_final.gds flow/setup.tcl flow/views.tcl \
		eco/b_constraints.tcl flow/spare_list.py $(ECO_SDC))

# Each corner's timing view and each mode's constraints come from a session of their own. The view
# constraints are the A stepping's without the port drivers, followed by the B stepping's own lines.
$(ECO_HANDOFF)/exseq_slice.gds: $(ECO_STAMPS)/handoff
	rm -rf $(ECO_HANDOFF)
	mkdir -p $(ECO_HANDOFF)
	{ grep -v set_driving_cell constraints/func.sdc; grep -v '^source constraints/' $(ECO_FUNC_SDC); } \
		> $(ECO_HANDOFF)/views.sdc
	for corner in slow typ fast; do \
		RESULTS=$(ECO_B) HANDOFF=$(ECO_HANDOFF) CORNER=$$corner $(call layout,flow/views.tcl,$(ECO_HANDOFF)/$$corner.log) || exit 1; \
	done
	for mode in func_140 func shift; do \
		RESULTS=$(ECO_B) HANDOFF=$(ECO_HANDOFF) MODE=$$mode $(call layout,eco/b_constraints.tcl,$(ECO_HANDOFF)/$$mode.log) || exit 1; \
	done
	python3 flow/spare_list.py $(ECO_B)/9_final.def > $(ECO_HANDOFF)/exseq_slice_spares.csv
	cp $(ECO_B)/9_final.v $(ECO_HANDOFF)/exseq_slice.v
	for corner in slow fast; do cp $(ECO_B)/9_final_$$corner.spef $(ECO_HANDOFF)/exseq_slice_$$corner.spef; done
	cp $(ECO_B)/9_final.spef $(ECO_HANDOFF)/exseq_slice_typ.spef
	cp $(ECO_B)/9_final.gds $@

# EQUIVALENCE
$(ECO_STAMPS)/equiv: $(ECO_B)/9_final.odb FORCE
	$(call eco_stamp,$(ECO_RTL) $(ECO_B)/9_final_functional.v $(EQUIV_B_JOB) tools/eco.mk tools/tools.mk)

# The checker refuses symbolic links and inputs in its working folder, so the job runs in the real
# folder with its inputs one level down. Only a pass leaves the target, so a failed proof runs again.
$(ECO_B)/equiv/passed: $(ECO_STAMPS)/equiv
	rm -rf $(ECO_B)/equiv
	mkdir -p $(ECO_B)/equiv/in
	printf '%s\n' $(ECO_RTL) > $(ECO_B)/equiv/rtl.f
	$(call reference,$(ECO_B)/equiv/rtl.f,$(ECO_B)/equiv/in/reference.v)
	cp $(ECO_B)/9_final_functional.v $(ECO_B)/equiv/in/final.v
	cp -r $(ECO_START)/stages $(ECO_B)/equiv/in/stages
	sed -e "s|@VIEWS@|$(VIEWS)|g" $(EQUIV_B_JOB) > $(ECO_B)/equiv/job.yaml
	$(call equivalence_b,$$(realpath $(ECO_B)/equiv))
	touch $@

# SIGN-OFF
# The B stepping's own configuration, then the project's checks of hold share and clock arrival on
# its layout.
signoff-b: views-b equiv-b
	signoff run signoff/exseq_slice_b.toml -D build=$(ECO_B) -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory hold-share clock-report spare-reach reset-report CHECK_FLOW=$(ECO_B) CHECKS=$(ECO_B)/checks \
		CLOCK_SDC=$(ECO_FUNC_SDC)
