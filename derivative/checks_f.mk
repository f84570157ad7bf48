# Included ahead of the flow's rules, these rules must not become the default goal.
goal_before_checks_f := $(.DEFAULT_GOAL)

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
	@python3 tests/floorplan_f_bad.py $(2) $(F_BUILD)/1_floorplan.def > $(F_CHECKS)/floorplan_bad/$(1).def || \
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

F_CHECK_LIST = xprop scan-flush hold-share clock-report reset-report spare-reach ruled-list congestion timing-by-kind cell-area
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
