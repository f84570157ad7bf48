# METAL REVISION 1
# A1 from the routed A layout and B1 from the routed B layout, each by one metal-only ECO on spare
# cells. Their RTL, model and bench are the patched copy in $(REV1).
REV1 ?= build/rev1
REV1_SYNTH = build/rev1_synth
REV1_RTL = $(addprefix $(REV1)/,$(ECO_RTL))

.PHONY: synth-rev1 eco-a1 eco-b1 views-a1 views-b1 equiv-a1 equiv-b1 signoff-a1 signoff-b1
synth-rev1: $(REV1_SYNTH)/synth.v

# SYNTHESIS OF THE PATCHED RTL
# Sign-off proves each final netlist against it.
$(REV1_SYNTH)/stamp: $(REV1)/design.json FORCE
	$(call eco_stamp,$(REV1_RTL) tools/synth.tcl tools/tools.mk constraints/func.sdc)

$(REV1_SYNTH)/synth.v: $(REV1_SYNTH)/stamp
	@mkdir -p $(REV1_SYNTH)
	printf '%s\n' $(REV1_RTL) > $(REV1_SYNTH)/rtl.f
	$(call synthesize,$(REV1_SYNTH)/rtl.f,constraints/func.sdc,$(REV1_SYNTH))

# revision1(name, start folder, stages of its synthesis, functional constraints, mode views)
define revision1
$(1)_OUT = build/eco_$(1)

eco-$(1): build/eco_$(1)/9_final.odb
views-$(1): build/eco_$(1)/handoff/exseq_slice.gds
equiv-$(1): build/eco_$(1)/equiv/passed

build/eco_$(1)/stamps/start: $(2)/9_final.odb FORCE
	$$(call eco_stamp,$(2)/9_final.def $(2)/9_final.v $(2)/9_final_slow.spef $(2)/9_final_fast.spef $(2)/9_final.spef \
		$(2)/9_final.held $(2)/9_final.rules)

build/eco_$(1)/start/9_final.odb: build/eco_$(1)/stamps/start
	rm -rf build/eco_$(1)/start
	mkdir -p build/eco_$(1)/start
	cp $(2)/9_final.def $(2)/9_final.v $(2)/9_final_slow.spef $(2)/9_final_fast.spef $(2)/9_final.spef \
		$(2)/9_final.held $(2)/9_final.rules build/eco_$(1)/start/
	cp -r $(3) build/eco_$(1)/start/stages
	cp $(2)/9_final.odb $$@

build/eco_$(1)/stamps/eco: build/eco_$(1)/start/9_final.odb FORCE
	$$(call eco_stamp,build/eco_$(1)/start/9_final.def eco/revision1.tcl flow/setup.tcl flow/report.tcl $(4) \
		flow/net_classes.tcl flow/crosstalk.tcl flow/crosstalk_check.tcl tools/crosstalk.tcl scripts/held_wires.py)

# Clock and reset nets must keep their wires and rules exactly.
build/eco_$(1)/9_final.odb: build/eco_$(1)/stamps/eco
	RESULTS=build/eco_$(1) START=build/eco_$(1)/start SDC=$(4) $$(call layout,eco/revision1.tcl,build/eco_$(1)/9_final.log)
	RESULTS=build/eco_$(1) SDC=$(4) STAGE=revision1_$(1) $$(call layout,flow/crosstalk.tcl,build/eco_$(1)/9_final.crosstalk.log)
	python3 scripts/held_wires.py build/eco_$(1)/start/9_final.def build/eco_$(1)/9_final.def \
		build/eco_$(1)/start/9_final.held > build/eco_$(1)/held_wires.log || { cat build/eco_$(1)/held_wires.log; exit 1; }
	cmp build/eco_$(1)/start/9_final.rules build/eco_$(1)/9_final.rules

build/eco_$(1)/stamps/gds: build/eco_$(1)/9_final.odb FORCE
	$$(call eco_stamp,build/eco_$(1)/9_final.def flow/merge_gds.py)

# The kit's memory layouts leave their bit cells empty.
build/eco_$(1)/9_final.gds: build/eco_$(1)/stamps/gds
	$$(PYTHON_EXE) flow/merge_gds.py --def build/eco_$(1)/9_final.def --top exseq_slice --out $$@ \
		--map $$(VIEWS)/sg13g2.map --lef $$(VIEWS)/lef/sg13g2_tech.lef $$(VIEWS)/lef/sg13g2_stdcell.lef \
		$$(ECO_MEMORIES:%=$$(VIEWS)/lef/%.lef) --gds $$(VIEWS)/gds/sg13g2_stdcell.gds \
		$$(ECO_MEMORIES:%=$$(VIEWS)/gds/%.gds) --allow-empty '^RM_IHPSG13_1P_BITKIT_' > build/eco_$(1)/9_final.gds.log 2>&1

# HAND-OFF VIEWS
# Each corner's timing view and each mode's constraints from a session of their own, as for the
# stepping that the revision starts from, and the list of spare cells.
build/eco_$(1)/stamps/handoff: build/eco_$(1)/9_final.gds FORCE
	$$(call eco_stamp,build/eco_$(1)/9_final.def build/eco_$(1)/9_final.v build/eco_$(1)/9_final.gds flow/setup.tcl \
		flow/views.tcl flow/spare_list.py $(5) $$(ECO_SDC))

build/eco_$(1)/handoff/exseq_slice.gds: build/eco_$(1)/stamps/handoff
	rm -rf build/eco_$(1)/handoff
	mkdir -p build/eco_$(1)/handoff
	{ grep -v set_driving_cell constraints/func.sdc; if [ $(4) != constraints/func.sdc ]; then \
		grep -v '^source constraints/' $(4); fi; } > build/eco_$(1)/handoff/views.sdc
	for corner in slow typ fast; do \
		RESULTS=build/eco_$(1) HANDOFF=build/eco_$(1)/handoff CORNER=$$$$corner \
			$$(call layout,flow/views.tcl,build/eco_$(1)/handoff/$$$$corner.log) || exit 1; \
	done
	for mode in func_140 func shift; do \
		RESULTS=build/eco_$(1) HANDOFF=build/eco_$(1)/handoff CORNER=slow MODE=$$$$mode \
			$$(call layout,$(5),build/eco_$(1)/handoff/$$$$mode.log) || exit 1; \
	done
	python3 flow/spare_list.py build/eco_$(1)/9_final.def > build/eco_$(1)/handoff/exseq_slice_spares.csv
	cp build/eco_$(1)/9_final.v build/eco_$(1)/handoff/exseq_slice.v
	for corner in slow fast; do \
		cp build/eco_$(1)/9_final_$$$$corner.spef build/eco_$(1)/handoff/exseq_slice_$$$$corner.spef; done
	cp build/eco_$(1)/9_final.spef build/eco_$(1)/handoff/exseq_slice_typ.spef
	cp build/eco_$(1)/9_final.gds $$@

# EQUIVALENCE WITH THE PATCHED RTL
build/eco_$(1)/stamps/equiv: build/eco_$(1)/9_final.odb FORCE
	$$(call eco_stamp,$$(REV1_RTL) build/eco_$(1)/9_final_functional.v $$(EQUIV_B_JOB) tools/eco.mk tools/tools.mk)

build/eco_$(1)/equiv/passed: build/eco_$(1)/stamps/equiv
	rm -rf build/eco_$(1)/equiv
	mkdir -p build/eco_$(1)/equiv/in
	printf '%s\n' $$(REV1_RTL) > build/eco_$(1)/equiv/rtl.f
	$$(call reference,build/eco_$(1)/equiv/rtl.f,build/eco_$(1)/equiv/in/reference.v)
	cp build/eco_$(1)/9_final_functional.v build/eco_$(1)/equiv/in/final.v
	cp -r build/eco_$(1)/start/stages build/eco_$(1)/equiv/in/stages
	sed -e "s|@VIEWS@|$$(VIEWS)|g" $$(EQUIV_B_JOB) > build/eco_$(1)/equiv/job.yaml
	$$(call equivalence_b,$$$$(realpath build/eco_$(1)/equiv))
	touch $$@

# SIGN-OFF
signoff-$(1): revision1 synth-rev1 views-$(1) equiv-$(1)
	signoff run signoff/exseq_slice_$(1).toml -j $$(THREADS) $$(SIGNOFF_FLAGS)
	$$(MAKE) --no-print-directory hold-share clock-report spare-reach reset-report CHECK_FLOW=build/eco_$(1) \
		CHECKS=build/eco_$(1)/checks CLOCK_SDC=$(4)
	$$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=build/eco_$(1)/9_final.v CHECKS=build/eco_$(1)/checks
endef

$(eval $(call revision1,a1,$(ECO_A),$(ECO_A)/synth/stages,constraints/func.sdc,flow/views.tcl))
$(eval $(call revision1,b1,$(ECO_B),$(ECO_START)/stages,$(ECO_FUNC_SDC),eco/b_constraints.tcl))

# A BAD A1 NETLIST
# A copy of the A1 final netlist whose NOR2 gate before the ras_ready output register is an OR2, run
# against the patched RTL as equiv-a1 runs the job, with a wall budget: the check must find the
# difference. It judges the A1 netlist that exists and rebuilds nothing.
A1_BAD = build/eco_a1/equiv_bad
.PHONY: equiv-a1-bad
equiv-a1-bad: revision1
	@test -f build/eco_a1/9_final_functional.v && test -d build/eco_a1/start/stages || \
		{ echo "equiv-a1-bad: FAIL, no A1 final netlist or its synthesis stages in build/eco_a1"; exit 1; }
	rm -rf $(A1_BAD)
	mkdir -p $(A1_BAD)/in
	printf '%s\n' $(REV1_RTL) > $(A1_BAD)/rtl.f
	$(call reference,$(A1_BAD)/rtl.f,$(A1_BAD)/in/reference.v)
	python3 tests/ras_ready_bad.py build/eco_a1/9_final_functional.v $(A1_BAD)/in/final.v
	cp -r build/eco_a1/start/stages $(A1_BAD)/in/stages
	$(call bad_job,$(EQUIV_B_JOB),$(A1_BAD)/job.yaml)
	@$(call equivalence_refuted,$$(realpath $(A1_BAD)),equiv-a1-bad)

# X AFTER RESET ON THE PATCHED RTL
# The check of the base RTL, run on the revision 1 copy with its own bench copy, once for A1 and B1.
REV1_CHECKS = build/rev1_checks
.PHONY: xprop-rev1
xprop-rev1: revision1
	@rm -rf $(REV1_CHECKS)/xprop
	@$(call xprop_run,$(REV1_CHECKS)/xprop,$(REV1_RTL),$(REV1)/tests/xprop_tb.sv,xprop-rev1)

signoff-a1: xprop-rev1
