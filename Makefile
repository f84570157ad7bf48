include tools/tools.mk
include scripts/checks.mk
include eco/eco.mk
include eco/revision1.mk
include eco/metal.mk
include derivative/f.mk
include derivative/checks_f.mk

# A stage that fails leaves no result behind.
.DELETE_ON_ERROR:

DESIGN_JSON ?= design.json
BUILD ?= build/flow
VIEWS = $(FLOW_HOME)/platforms/ihp-sg13g2
FUNC_SDC = constraints/func.sdc
SHIFT_SDC = constraints/shift.sdc
STAMPS = $(BUILD)/stamps

# Sign-off reads a design description's paths from the project's root, wherever the description lies.
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
EQUIV_JOB ?= tools/equiv.yaml
HANDOFF_MODES ?= func_140 func shift
HANDOFF_CONSTRAINTS ?= constraints
# Files that a derivative's layout settings come from, which every layout stage's stamp then counts
LAYOUT_INPUTS ?=
MEMORIES ?= RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
LAYOUT_ENV = RESULTS=$(BUILD) SDC=$(FUNC_SDC) MEMORIES="$(MEMORIES)" $(LAYOUT_SETTINGS)
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# The placed layout's floorplan check, which a derivative's own build can replace.
PLACE_CHECK ?= python3 scripts/check_floorplan.py --stage placed

.PHONY: synth floorplan place cts route final gds views ci-flow equiv check-floorplan pictures clean-flow FORCE
synth: $(BUILD)/synth/synth.v
floorplan: $(BUILD)/3_pdn.odb $(BUILD)/3_pdn.png
place: $(BUILD)/5_place.odb pictures
	$(PLACE_CHECK) $(BUILD)/5_place.def
ci-flow: $(BUILD)/4_global.odb check-floorplan equiv
cts: $(BUILD)/6_cts.odb
route: $(BUILD)/8_route.odb
final: $(BUILD)/9_final.odb

# A stamp holds the hash of a stage's inputs and is rewritten only when that changes, so a stage runs
# again only when the content of its inputs does.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
$(STAMPS)/synth: FORCE
	$(call stamp,$(RTL_FILES) $(DESIGN_JSON) tools/synth.tcl tools/tools.mk $(FUNC_SDC))

$(BUILD)/synth/synth.v: $(STAMPS)/synth
	@mkdir -p $(BUILD)/synth
	printf '%s\n' $(RTL_FILES) > $(BUILD)/synth/rtl.f
	$(call synthesize,$(BUILD)/synth/rtl.f,$(FUNC_SDC),$(BUILD)/synth)

# FLOORPLAN, SCAN SWAP AND GRID
$(STAMPS)/floorplan: $(BUILD)/synth/synth.v FORCE
	$(call stamp,$< flow/setup.tcl $(LAYOUT_INPUTS) $(FLOORPLAN_SCRIPT) $(FUNC_SDC))

$(BUILD)/1_floorplan.odb: $(STAMPS)/floorplan
	$(LAYOUT_ENV) NETLIST=$(BUILD)/synth/synth.v $(call layout,$(FLOORPLAN_SCRIPT),$(BUILD)/1_floorplan.log)

$(STAMPS)/scan: $(BUILD)/1_floorplan.odb FORCE
	$(call stamp,$(BUILD)/1_floorplan.def flow/setup.tcl $(LAYOUT_INPUTS) flow/scan_replace.tcl)

$(BUILD)/2_scan.odb: $(STAMPS)/scan
	$(LAYOUT_ENV) $(call layout,flow/scan_replace.tcl,$(BUILD)/2_scan.log)

$(STAMPS)/pdn: $(BUILD)/2_scan.odb FORCE
	$(call stamp,$(BUILD)/2_scan.def flow/setup.tcl $(LAYOUT_INPUTS) flow/pdn.tcl)

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn
	$(LAYOUT_ENV) $(call layout,flow/pdn.tcl,$(BUILD)/3_pdn.log)

# PLACEMENT
$(STAMPS)/global: $(BUILD)/3_pdn.odb FORCE
	$(call stamp,$(BUILD)/3_pdn.def flow/setup.tcl $(LAYOUT_INPUTS) flow/global_place.tcl flow/bank_registers.tcl flow/spares.tcl flow/reset_tree.tcl \
		flow/scan_stitch.tcl flow/tie_cells.tcl flow/reset_place.tcl $(FUNC_SDC))

$(BUILD)/4_global.odb: $(STAMPS)/global
	$(LAYOUT_ENV) $(call layout,flow/global_place.tcl,$(BUILD)/4_global.log)

$(STAMPS)/detail: $(BUILD)/4_global.odb FORCE
	$(call stamp,$(BUILD)/4_global.def flow/setup.tcl $(LAYOUT_INPUTS) flow/detail_place.tcl $(FUNC_SDC))

$(BUILD)/5_place.odb: $(STAMPS)/detail
	$(LAYOUT_ENV) $(call layout,flow/detail_place.tcl,$(BUILD)/5_place.log)

# CLOCK TREE AND ROUTING
$(STAMPS)/cts: $(BUILD)/5_place.odb FORCE
	$(call stamp,$(BUILD)/5_place.def flow/setup.tcl $(LAYOUT_INPUTS) flow/cts.tcl flow/net_classes.tcl $(FUNC_SDC))

$(BUILD)/6_cts.odb: $(STAMPS)/cts
	$(LAYOUT_ENV) $(call layout,flow/cts.tcl,$(BUILD)/6_cts.log)

$(STAMPS)/groute: $(BUILD)/6_cts.odb FORCE
	$(call stamp,$(BUILD)/6_cts.def flow/setup.tcl $(LAYOUT_INPUTS) flow/global_route.tcl flow/power_recovery.tcl flow/net_classes.tcl \
		flow/report_brief.tcl $(FUNC_SDC))

$(BUILD)/7_groute.odb: $(STAMPS)/groute
	$(LAYOUT_ENV) $(call layout,flow/global_route.tcl,$(BUILD)/7_groute.log)

$(STAMPS)/route: $(BUILD)/7_groute.odb FORCE
	$(call stamp,$(BUILD)/7_groute.def flow/setup.tcl $(LAYOUT_INPUTS) flow/detail_route.tcl)

$(BUILD)/8_route.odb: $(STAMPS)/route
	$(LAYOUT_ENV) $(call layout,flow/detail_route.tcl,$(BUILD)/8_route.log)

$(STAMPS)/final: $(BUILD)/8_route.odb FORCE
	$(call stamp,$(BUILD)/8_route.def flow/setup.tcl $(LAYOUT_INPUTS) flow/final.tcl flow/crosstalk.tcl flow/crosstalk_check.tcl \
		flow/net_classes.tcl flow/recovery_check.tcl tools/crosstalk.tcl $(FUNC_SDC))

# The crosstalk estimate stops the flow on a flagged clock or reset net.
$(BUILD)/9_final.odb: $(STAMPS)/final
	$(LAYOUT_ENV) $(call layout,flow/final.tcl,$(BUILD)/9_final.log)
	$(LAYOUT_ENV) STAGE=final $(call layout,flow/crosstalk.tcl,$(BUILD)/9_final.crosstalk.log)
	$(LAYOUT_ENV) $(call layout,flow/recovery_check.tcl,$(BUILD)/9_final.recovery.log)

# GDS AND HAND-OFF VIEWS
PYTHON_EXE ?= python3
HANDOFF = $(BUILD)/handoff

$(STAMPS)/gds: $(BUILD)/9_final.odb FORCE
	$(call stamp,$(BUILD)/9_final.def flow/merge_gds.py)

# The kit's memory layouts leave their bit cells empty.
$(BUILD)/9_final.gds: $(STAMPS)/gds
	$(PYTHON_EXE) flow/merge_gds.py --def $(BUILD)/9_final.def --top exseq_slice --out $@ \
		--map $(VIEWS)/sg13g2.map --lef $(VIEWS)/lef/sg13g2_tech.lef $(VIEWS)/lef/sg13g2_stdcell.lef \
		$(MEMORIES:%=$(VIEWS)/lef/%.lef) --gds $(VIEWS)/gds/sg13g2_stdcell.gds $(MEMORIES:%=$(VIEWS)/gds/%.gds) \
		--allow-empty '^RM_IHPSG13_1P_BITKIT_' > $(BUILD)/9_final.gds.log 2>&1

$(STAMPS)/handoff: $(BUILD)/9_final.gds FORCE
	$(call stamp,$(BUILD)/9_final.def $(BUILD)/9_final.v $(BUILD)/9_final.gds flow/setup.tcl $(LAYOUT_INPUTS) flow/views.tcl flow/spare_list.py \
		$(FUNC_SDC) $(SHIFT_SDC))

# Each corner's timing view and each mode's constraints come from a session of their own.
$(HANDOFF)/exseq_slice.gds: $(STAMPS)/handoff
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	grep -v set_driving_cell $(FUNC_SDC) > $(HANDOFF)/views.sdc
	for corner in slow typ fast; do \
		RESULTS=$(BUILD) HANDOFF=$(HANDOFF) CORNER=$$corner $(call layout,flow/views.tcl,$(HANDOFF)/$$corner.log) || exit 1; \
	done
	for mode in $(HANDOFF_MODES); do \
		RESULTS=$(BUILD) HANDOFF=$(HANDOFF) CORNER=slow MODE=$$mode CONSTRAINTS=$(HANDOFF_CONSTRAINTS) $(call layout,flow/views.tcl,$(HANDOFF)/$$mode.log) || exit 1; \
	done
	python3 flow/spare_list.py $(BUILD)/9_final.def > $(HANDOFF)/exseq_slice_spares.csv
	cp $(BUILD)/9_final.v $(HANDOFF)/exseq_slice.v
	for corner in slow fast; do cp $(BUILD)/9_final_$$corner.spef $(HANDOFF)/exseq_slice_$$corner.spef; done
	cp $(BUILD)/9_final.spef $(HANDOFF)/exseq_slice_typ.spef
	cp $(BUILD)/9_final.gds $@

gds: $(BUILD)/9_final.gds
views: $(HANDOFF)/exseq_slice.gds

# CHECKS
check-floorplan: $(BUILD)/4_global.odb
	python3 scripts/check_floorplan.py --stage floorplan $(BUILD)/1_floorplan.def
	python3 scripts/check_floorplan.py --stage global $(BUILD)/4_global.def

$(STAMPS)/equiv: $(BUILD)/4_global.odb FORCE
	$(call stamp,$(RTL_FILES) $(BUILD)/4_global_functional.v $(EQUIV_JOB) tools/tools.mk)

# The checker refuses symbolic links and inputs in its working folder, so the job runs in the real
# folder with its inputs one level down. Only a pass leaves the target, so a failed proof runs again.
$(BUILD)/equiv/passed: $(STAMPS)/equiv
	rm -rf $(BUILD)/equiv
	mkdir -p $(BUILD)/equiv/in
	$(call reference,$(BUILD)/synth/rtl.f,$(BUILD)/equiv/in/reference.v)
	cp $(BUILD)/4_global_functional.v $(BUILD)/equiv/in/placed.v
	cp -r $(BUILD)/synth/stages $(BUILD)/equiv/in/stages
	sed -e "s|@VIEWS@|$(VIEWS)|g" $(EQUIV_JOB) > $(BUILD)/equiv/job.yaml
	$(call equivalence,$$(realpath $(BUILD)/equiv))
	touch $@

equiv: $(BUILD)/equiv/passed

# PICTURES
pictures: $(BUILD)/5_place.png

$(BUILD)/%.png: $(BUILD)/%.odb flow/picture.tcl
	DEF=$(BUILD)/$*.def PICTURE=$@ MEMORIES="$(MEMORIES)" $(PICTURE) flow/picture.tcl > $(BUILD)/$*.picture.log 2>&1

clean-flow:
	rm -rf $(BUILD)

# FLOW CHECKS
# The flow stops on a constraint that matches nothing, an unconstrained endpoint, an illegal macro
# or an unconnected supply.
placed-checks: $(BUILD)/4_global.odb
	$(LAYOUT_ENV) STAGE=4_global MODE_SDCS="$(FUNC_SDC) $(SHIFT_SDC)" $(call layout,flow/placed_checks.tcl,$(BUILD)/4_global.checks.log)

ci-flow: placed-checks

# POWER AT 118 MHZ
# The project's own figure for the base grade: sign-off's power step on the A layout, with the
# workload run at func's 8.474 ns. Only the faster grade's power is signed off.
.PHONY: power-118
power-118: views
	signoff run signoff/exseq_slice_118.toml --only power -j $(THREADS) --out build/power_118
	@python3 -c 'import json, sys; f = json.load(open(sys.argv[1]))["figures"]; \
		print("power-118: %.2f mW over %.0f ns of workload" % (f["power_mw"], f["workload_ns"]))' build/power_118/report.json

# CONTINUOUS INTEGRATION
.PHONY: ci placed-checks
ci:
	bash scripts/ci.sh

# SIGN-OFF
# Rebuilds every stage whose inputs changed, up to the hand-off views of both steppings, their metal
# revisions and derivative F, then runs the sign-off command and the project's own checks on each
# final layout, A first. A release judges A, B, A1 and B1 with the release bars, under which nothing
# may be open.
.PHONY: signoff signoff-a release
SIGNOFF_FLAGS ?=

# Derivative F's cell area stands in signoff/pending, which the release bars do not allow, so F is
# judged without them: its verdict is OPEN, and F is not signed off.
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release F_SIGNOFF_FLAGS=

signoff: signoff-a
	$(MAKE) --no-print-directory signoff-b
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(ECO_B)/9_final.v CHECKS=$(ECO_B)/checks
	$(MAKE) --no-print-directory signoff-a1
	$(MAKE) --no-print-directory signoff-b1
	$(MAKE) --no-print-directory ruled-list congestion
	$(MAKE) --no-print-directory signoff-f

signoff-a: views equiv
	signoff run signoff/exseq_slice.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory power-118
	python3 scripts/check_floorplan.py --stage placed $(BUILD)/5_place.def
	$(MAKE) --no-print-directory checks
