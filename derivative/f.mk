# Included ahead of the flow's rules, these rules must not become the default goal.
goal_before_f := $(.DEFAULT_GOAL)

# DERIVATIVE F
# The flow's own rules build F in a folder of its own, with F's RTL, constraints, memories and outline.
F_BUILD ?= build/f
# A trial build of F takes its own F_BUILD and settings of the layout stages here.
F_TRIAL_SETTINGS ?=
F_DESIGN = build/f_rtl/design.json
F_MEMORIES = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
F_MAKE = $(MAKE) --no-print-directory BUILD=$(F_BUILD) DESIGN_JSON=$(F_DESIGN) \
	FUNC_SDC=constraints/f/func_150.sdc SHIFT_SDC=constraints/f/shift.sdc FLOORPLAN_SCRIPT=flow/floorplan_f.tcl \
	EQUIV_JOB=tools/equiv_f.yaml MEMORIES="$(F_MEMORIES)" HANDOFF_MODES="func_150 shift" \
	HANDOFF_CONSTRAINTS=constraints/f LAYOUT_SETTINGS="RECOVERY_KEPT_NS=0.33 TAP_REPEATER_REACH=500 $(F_TRIAL_SETTINGS)" \
	LAYOUT_INPUTS=derivative/f.mk

$(F_DESIGN): $(REVISION1)/design.json derivative/f.py derivative/rtl/exseq_sram_512x64.v
	@mkdir -p $(dir $@)
	python3 derivative/f.py $< > $@.new
	mv $@.new $@

.PHONY: design-f synth-f place-f flow-f gds-f views-f equiv-f
design-f: $(F_DESIGN)

synth-f: $(F_DESIGN)
	$(F_MAKE) synth

place-f: $(F_DESIGN)
	$(F_MAKE) place PLACE_CHECK="python3 scripts/check_floorplan.py --derivative f --stage placed"

flow-f: $(F_DESIGN)
	$(F_MAKE) final

gds-f: $(F_DESIGN)
	$(F_MAKE) gds

views-f: $(F_DESIGN)
	$(F_MAKE) views

equiv-f: $(F_DESIGN)
	$(F_MAKE) equiv

# SIGN-OFF
# F's final layout, its hand-off views and equivalence proof, the sign-off command, then the project's
# own checks on it.
.PHONY: signoff-f
F_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
signoff-f: views-f equiv-f
	signoff run signoff/exseq_slice_f.toml -j $(THREADS) $(F_SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory check-floorplan-f checks-f

.DEFAULT_GOAL := $(goal_before_f)
