# Included ahead of the flow's rules, these rules must not become the default goal.
goal_before_checks_f := $(.DEFAULT_GOAL)

# LISTS
# Further checks of derivative F join these with a rule line of their own (checks-f: NAME).
.PHONY: checks-f checks-f-selftest half-select half-select-bad half-select-gap-bad
checks-f: half-select
checks-f-selftest: half-select-bad half-select-gap-bad

# F'S BENCH RUNS
# These read F's design description when a recipe runs, after the description is built.
F_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(F_DESIGN))
F_BENCH = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(F_DESIGN))
F_RUNS = $(shell python3 -c 'import json, sys; \
	print(" ".join(run.replace(" ", ",") for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(F_DESIGN))
F_PERIOD = $(shell python3 -c 'import json, sys; \
	print(*[clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "clk_core"])' $(F_DESIGN))
F_MODELS = $(REVISION1_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(REVISION1_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(REVISION1_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach memory,$(F_MEMORIES),$(REVISION1_KIT)/sg13g2_sram/verilog/$(memory).v)

# HALF SELECT
# Every run of F's bench with the half-select monitor bound into the testbench. The runs climb out
# of tests/cases into the revision's cases, so they start from the project's root as in sign-off.
HALF_SELECT = $(CHECKS)/half_select
HALF_SELECT_MONITOR = derivative/half_select_monitor.sv

# half_select_run(label, folder, RTL files): a line a run, each run's verdict and alternating
# back-to-back reads in folder/verdicts, and a failure if any run failed
half_select_run = rm -rf $(2) && mkdir -p $(2) && failed=0 && \
	test -n "$(F_RUNS)" && test -n "$(F_PERIOD)" || { echo "$(1): FAIL, no runs or clk_core period in $(F_DESIGN)"; exit 1; }; \
	for run in $(F_RUNS); do \
		name=$$(echo $$run | sed 's|^+test=\([^,]*/\)*||; s/,+/_/g; s/=//g'); log=$(2)/$$name.log; \
		$(call simulate,exseq_slice_tb,$(F_MODELS) $(3) $(F_BENCH) $(HALF_SELECT_MONITOR) \
			$$(echo $$run | tr , ' ') +period_ns=$(F_PERIOD),$$log); \
		status=$$?; \
		alternating=$$(sed -n 's/^HALF SELECT: total .*back-to-back, \([0-9]*\) alternating.*/\1/p' $$log); \
		sed -n -e "s/^HALF SELECT: total /$(1): $$name: /p" -e "s/^HALF SELECT: \([0-9]* captures\)/$(1): $$name: \1/p" $$log; \
		if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log \
			&& grep -q '^HALF SELECT PASS' $$log && [ -n "$$alternating" ]; then \
			verdict=PASS; \
		else \
			reason=$$(grep -m1 -o 'HALF SELECT FAIL.*' $$log || grep -m1 -o 'BENCH FAIL.*' $$log); \
			verdict="FAIL, $${reason:-no pass line, simulator status $$status} (log $$log)"; failed=$$((failed + 1)); \
		fi; \
		echo "$$name $${alternating:-none} $$verdict" >> $(2)/verdicts; \
		echo "$(1): $$name: $$verdict"; \
	done; \
	[ $$failed -eq 0 ]

half-select: $(F_DESIGN)
	@$(call half_select_run,half-select,$(HALF_SELECT),$(F_RTL)) || \
		{ echo "half-select: FAIL, $$(grep -c ' FAIL' $(HALF_SELECT)/verdicts) of $(words $(F_RUNS)) runs failed"; exit 1; }; \
	reached=$$(awk '$$2 > 0 { print $$1 }' $(HALF_SELECT)/verdicts | paste -sd' '); \
	gaps=$$(awk '$$2 == 0 { print $$1 }' $(HALF_SELECT)/verdicts | paste -sd' '); \
	if [ -z "$$reached" ]; then \
		echo "half-select: FAIL, no run reads one bank back-to-back across its halves"; exit 1; \
	fi; \
	echo "half-select: PASS, $(words $(F_RUNS)) runs at $(F_PERIOD) ns, alternating back-to-back reads in $$reached"; \
	echo "half-select: runs without them: $${gaps:-none}"

# A copy of the wrapper whose select register loads from the bank's incoming read and address, one
# edge before the macros sample them. The testbench must fail on some run, and so must the monitor.
# The copy reaches the bank's ports by an upward name, which only simulation needs.
HALF_SELECT_BAD = $(CHECKS)/half_select_bad
HALF_SELECT_WRAPPER = derivative/rtl/exseq_sram_512x64.v
half-select-bad: $(F_DESIGN)
	@rm -rf $(HALF_SELECT_BAD) && mkdir -p $(HALF_SELECT_BAD)/rtl
	@sed -e 's/^\( *\)if (read)$$/\1if (exseq_window_bank.read)/' \
		-e 's/^\( *upper_q <= \)upper;/\1exseq_window_bank.address[8];/' \
		$(HALF_SELECT_WRAPPER) > $(HALF_SELECT_BAD)/rtl/$(notdir $(HALF_SELECT_WRAPPER))
	@grep -A1 '^ *if (exseq_window_bank.read)$$' $(HALF_SELECT_BAD)/rtl/$(notdir $(HALF_SELECT_WRAPPER)) | \
		grep -q 'upper_q <= exseq_window_bank.address\[8\];' || \
		{ echo "half-select-bad: FAIL, the wrapper has no select register to load early"; exit 1; }
	@if ( $(call half_select_run,half-select-bad,$(HALF_SELECT_BAD)/run,$(patsubst $(HALF_SELECT_WRAPPER),$(HALF_SELECT_BAD)/rtl/$(notdir $(HALF_SELECT_WRAPPER)),$(F_RTL))) ); then \
		echo "half-select-bad: FAIL, every run passed a select register that loads one edge early"; exit 1; \
	fi; \
	logs=$(HALF_SELECT_BAD)/run; \
	bench=$$(grep -l '^BENCH FAIL' $$logs/*.log | xargs -rn1 basename | sed 's/\.log$$//' | paste -sd' '); \
	monitor=$$(grep -l 'HALF SELECT FAIL: [0-9]* captures took other data' $$logs/*.log | xargs -rn1 basename | sed 's/\.log$$//' | paste -sd' '); \
	stopped=$$(grep -L '^BENCH \(PASS\|FAIL\)' $$logs/*.log | wc -l); \
	if [ -n "$$bench" ] && [ -n "$$monitor" ] && [ $$stopped -eq 0 ]; then \
		echo "half-select-bad: PASS, the testbench failed the early select in $$bench, the monitor in $$monitor"; \
	else \
		echo "half-select-bad: FAIL, testbench failures in $${bench:-no run}, monitor failures in $${monitor:-no run}," \
			"$$stopped runs without the testbench's verdict (logs in $$logs)"; exit 1; \
	fi

# The latency run alone, whose banks never read across their halves back-to-back. The check must
# fail for want of such a read, with the run itself passing.
HALF_SELECT_GAP = $(CHECKS)/half_select_gap
half-select-gap-bad: $(F_DESIGN)
	@rm -rf $(HALF_SELECT_GAP) && mkdir -p $(HALF_SELECT_GAP)
	@test -n "$(filter %/latency,$(F_RUNS))" || { echo "half-select-gap-bad: FAIL, F's bench has no latency run"; exit 1; }
	@if $(MAKE) --no-print-directory half-select CHECKS=$(HALF_SELECT_GAP) F_RUNS="$(filter %/latency,$(F_RUNS))" \
		> $(HALF_SELECT_GAP)/check.log 2>&1; then \
		echo "half-select-gap-bad: FAIL, the check passed without an alternating read"; exit 1; \
	elif grep -q '^half-select: latency: PASS$$' $(HALF_SELECT_GAP)/check.log \
		&& grep -q '^half-select: FAIL, no run reads one bank back-to-back across its halves$$' $(HALF_SELECT_GAP)/check.log; then \
		echo "half-select-gap-bad: PASS, the check failed on the latency run alone, which has no alternating read"; \
	else \
		echo "half-select-gap-bad: FAIL, the check failed for another reason (log $(HALF_SELECT_GAP)/check.log)"; exit 1; \
	fi

F_CHECKS = $(F_BUILD)/checks

# FLOORPLAN CHECK OF F
# The stages that exist are judged as they stand, without building anything.
F_FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --derivative f

.PHONY: check-floorplan-f check-floorplan-f-bad
check-floorplan-f:
	@mkdir -p $(F_CHECKS)/floorplan
	@for step in floorplan:1_floorplan global:4_global placed:5_place; do \
		stage=$${step%%:*}; layout=$(F_BUILD)/$${step#*:}.def; log=$(F_CHECKS)/floorplan/$$stage.log; \
		test -f $$layout || { echo "check-floorplan-f: FAIL, no layout $$layout"; exit 1; }; \
		$(F_FLOORPLAN_CHECK) --stage $$stage $$layout > $$log 2>&1; status=$$?; \
		grep -E '^(utilization|floor on W|way past|scan chains|FAIL)' $$log; \
		if [ $$status -ne 0 ] || ! grep -q '^floorplan check: PASS' $$log; then \
			echo "check-floorplan-f: FAIL at $$stage (log $$log)"; exit 1; \
		fi; \
		echo "check-floorplan-f: $$stage PASS, $$layout"; \
	done

# bad_floorplan_f(name, edit, expected failure): the check must fail on an edited copy of F's floorplan
define bad_floorplan_f
	@mkdir -p $(F_CHECKS)/floorplan_bad
	@test -f $(F_BUILD)/1_floorplan.def || { echo "check-floorplan-f-bad: FAIL, no layout $(F_BUILD)/1_floorplan.def"; exit 1; }
	@python3 derivative/floorplan_bad.py $(2) $(F_BUILD)/1_floorplan.def > $(F_CHECKS)/floorplan_bad/$(1).def || \
		{ echo "check-floorplan-f-bad: FAIL, no $(1) copy"; exit 1; }
	@if $(F_FLOORPLAN_CHECK) --stage floorplan $(F_CHECKS)/floorplan_bad/$(1).def > $(F_CHECKS)/floorplan_bad/$(1).log 2>&1; then \
		echo "check-floorplan-f-bad: FAIL, the check passed the $(1) copy"; exit 1; \
	elif grep -q '$(3)' $(F_CHECKS)/floorplan_bad/$(1).log; then \
		echo "check-floorplan-f-bad: $(1) PASS, the check failed: $$(grep -m1 '$(3)' $(F_CHECKS)/floorplan_bad/$(1).log)"; \
	else \
		echo "check-floorplan-f-bad: FAIL, the $(1) copy failed for another reason (log $(F_CHECKS)/floorplan_bad/$(1).log)"; exit 1; \
	fi
endef

# Bank 3's upper half turned to MX in place, then the upper halves of banks 2 and 4 traded. The trade
# leaves a macro in every place of the west stack, so only the pairing by name can see it.
check-floorplan-f-bad:
	$(call bad_floorplan_f,flipped,--flip 3,bank 3: upper half has orientation FS)
	$(call bad_floorplan_f,traded,--swap 2 4,bank 4: its halves face each other across)

# PROJECT CHECKS ON F
# The project's own checks on F's build, with F's RTL, memories, constraints and limits. Every check
# runs and reports, and the target fails if any of them failed.
F_CHECK_MAKE = $(MAKE) --no-print-directory CHECK_FLOW=$(F_BUILD) CHECKS=$(F_CHECKS) CHECK_DESIGN=$(F_DESIGN) \
	CHECK_MEMORIES="$(F_MEMORIES)" CLOCK_SDC=constraints/f/func_150.sdc CLOCK_MEMORY_TAPS=17 \
	FLOORPLAN_OPTIONS="--derivative f" RULED_REFERENCE=$(F_BUILD)/6_cts.rules RULED_LAYOUTS=$(F_BUILD)/9_final.def \
	RULED_BAD_DEF=$(F_BUILD)/9_final.def CONGESTION_OPTIONS="--window 256x64 --window-macros 16" \
	KIND_SDC=constraints/f/func_150.sdc KIND_PERIOD=6.667

F_CHECK_LIST = xprop scan-flush hold-share clock-report reset-report spare-reach ruled-list congestion timing-by-kind cell-area \
	reset-domains
F_SELFTEST_LIST = xprop-broken scan-flush-cut clock-report-bad reset-report-bad spare-reach-bad spare-scan-rule-bad \
	ruled-list-bad recovery-check-bad

.PHONY: checks-f checks-f-selftest clock-taps-f-bad
checks-f: $(F_DESIGN)
	@test -f $(F_BUILD)/9_final.def || { echo "checks-f: FAIL, no final layout $(F_BUILD)/9_final.def"; exit 1; }
	@$(F_CHECK_MAKE) -k $(F_CHECK_LIST)

checks-f-selftest: $(F_DESIGN)
	@$(F_CHECK_MAKE) -k $(F_SELFTEST_LIST) check-floorplan-f-bad clock-taps-f-bad

# F's clock report asked for one memory tap more than the layout has.
clock-taps-f-bad:
	@if $(F_CHECK_MAKE) clock-report CHECKS=$(F_CHECKS)/clock_taps_bad CLOCK_CORNERS=typ CLOCK_MEMORY_TAPS=18 \
			> $(F_CHECKS)/clock_taps_bad.log 2>&1; then \
		echo "clock-taps-f-bad: FAIL, the report passed 17 taps against 18"; exit 1; \
	elif grep -q 'memory clock taps, not 18' $(F_CHECKS)/clock_taps_bad.log; then \
		echo "clock-taps-f-bad: PASS, $$(grep -m1 -o '[0-9]* memory clock taps, not 18' $(F_CHECKS)/clock_taps_bad.log)"; \
	else \
		echo "clock-taps-f-bad: FAIL, the report failed for another reason (log $(F_CHECKS)/clock_taps_bad.log)"; exit 1; \
	fi

.DEFAULT_GOAL := $(goal_before_checks_f)
