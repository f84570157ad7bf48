include tools/tools.mk

DESIGN_JSON ?= design.json
BUILD ?= build/flow
VIEWS = $(FLOW_HOME)/platforms/ihp-sg13g2
FUNC_SDC = constraints/func.sdc
SHIFT_SDC = constraints/shift.sdc
STAMPS = $(BUILD)/stamps

RTL_FILES := $(shell python3 -c 'import json, os, sys; d = json.load(open(sys.argv[1])); \
	print(" ".join(os.path.relpath(os.path.join(os.path.dirname(sys.argv[1]), f)) for f in d["files"]))' $(DESIGN_JSON))

LAYOUT_ENV = RESULTS=$(BUILD) SDC=$(FUNC_SDC)
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

.PHONY: synth floorplan place ci-flow equiv check-floorplan pictures clean-flow FORCE
synth: $(BUILD)/synth/synth.v
floorplan: $(BUILD)/3_pdn.odb $(BUILD)/3_pdn.png
place: $(BUILD)/5_place.odb pictures
	python3 scripts/check_floorplan.py --stage placed $(BUILD)/5_place.def
ci-flow: $(BUILD)/4_global.odb check-floorplan equiv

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
	$(call stamp,$< flow/setup.tcl flow/floorplan.tcl $(FUNC_SDC))

$(BUILD)/1_floorplan.odb: $(STAMPS)/floorplan
	$(LAYOUT_ENV) NETLIST=$(BUILD)/synth/synth.v $(call layout,flow/floorplan.tcl,$(BUILD)/1_floorplan.log)

$(STAMPS)/scan: $(BUILD)/1_floorplan.odb FORCE
	$(call stamp,$(BUILD)/1_floorplan.def flow/setup.tcl flow/scan_replace.tcl)

$(BUILD)/2_scan.odb: $(STAMPS)/scan
	$(LAYOUT_ENV) $(call layout,flow/scan_replace.tcl,$(BUILD)/2_scan.log)

$(STAMPS)/pdn: $(BUILD)/2_scan.odb FORCE
	$(call stamp,$(BUILD)/2_scan.def flow/setup.tcl flow/pdn.tcl)

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn
	$(LAYOUT_ENV) $(call layout,flow/pdn.tcl,$(BUILD)/3_pdn.log)

# PLACEMENT
$(STAMPS)/global: $(BUILD)/3_pdn.odb FORCE
	$(call stamp,$(BUILD)/3_pdn.def flow/setup.tcl flow/global_place.tcl flow/bank_registers.tcl flow/scan_stitch.tcl $(FUNC_SDC))

$(BUILD)/4_global.odb: $(STAMPS)/global
	$(LAYOUT_ENV) $(call layout,flow/global_place.tcl,$(BUILD)/4_global.log)

$(STAMPS)/detail: $(BUILD)/4_global.odb FORCE
	$(call stamp,$(BUILD)/4_global.def flow/setup.tcl flow/detail_place.tcl $(FUNC_SDC))

$(BUILD)/5_place.odb: $(STAMPS)/detail
	$(LAYOUT_ENV) $(call layout,flow/detail_place.tcl,$(BUILD)/5_place.log)

# CHECKS
check-floorplan: $(BUILD)/4_global.odb
	python3 scripts/check_floorplan.py --stage floorplan $(BUILD)/1_floorplan.def
	python3 scripts/check_floorplan.py --stage global $(BUILD)/4_global.def

$(STAMPS)/equiv: $(BUILD)/4_global.odb FORCE
	$(call stamp,$(RTL_FILES) $(BUILD)/4_global_functional.v tools/equiv.yaml tools/tools.mk)

# The checker refuses symbolic links and inputs in its working folder, so the job runs in the real
# folder with its inputs one level down. Only a pass leaves the target, so a failed proof runs again.
$(BUILD)/equiv/passed: $(STAMPS)/equiv
	rm -rf $(BUILD)/equiv
	mkdir -p $(BUILD)/equiv/in
	$(call reference,$(BUILD)/synth/rtl.f,$(BUILD)/equiv/in/reference.v)
	cp $(BUILD)/4_global_functional.v $(BUILD)/equiv/in/placed.v
	cp -r $(BUILD)/synth/stages $(BUILD)/equiv/in/stages
	sed -e "s|@VIEWS@|$(VIEWS)|g" tools/equiv.yaml > $(BUILD)/equiv/job.yaml
	$(call equivalence,$$(realpath $(BUILD)/equiv))
	touch $@

equiv: $(BUILD)/equiv/passed

# PICTURES
pictures: $(BUILD)/5_place.png

$(BUILD)/%.png: $(BUILD)/%.odb flow/picture.tcl
	DEF=$(BUILD)/$*.def PICTURE=$@ $(PICTURE) flow/picture.tcl > $(BUILD)/$*.picture.log 2>&1

clean-flow:
	rm -rf $(BUILD)

# FLOW CHECKS
# The flow stops on a constraint that matches nothing, an unconstrained endpoint, an illegal macro
# or an unconnected supply.
placed-checks: $(BUILD)/4_global.odb
	$(LAYOUT_ENV) STAGE=4_global MODE_SDCS="$(FUNC_SDC) $(SHIFT_SDC)" $(call layout,flow/placed_checks.tcl,$(BUILD)/4_global.checks.log)

ci-flow: placed-checks

# CONTINUOUS INTEGRATION
.PHONY: ci placed-checks
ci:
	bash scripts/ci.sh
