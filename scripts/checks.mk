include tools/sim.mk

# Included ahead of the flow's rules, these rules must not become the default goal.
goal_before_checks := $(.DEFAULT_GOAL)

CHECKS = build/checks
CHECK_FLOW ?= build/flow
CHECK_THREADS = 4
CHECK_MEMORIES ?= RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
CHECK_VIEWS = $(FLOW_HOME)/platforms/ihp-sg13g2
CHECK_LEF = $(CHECK_VIEWS)/lef/sg13g2_stdcell.lef $(foreach memory,$(CHECK_MEMORIES),$(CHECK_VIEWS)/lef/$(memory).lef)
CHECK_DESIGN ?= design.json
CHECK_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CHECK_DESIGN))
FLOORPLAN_OPTIONS ?=

KIT_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS = $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
MEMORY_MODELS = $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach memory,$(CHECK_MEMORIES),$(KIT_MODELS)/sg13g2_sram/verilog/$(memory).v)

# The latest stage that exists is judged unless a path is given.
SCAN_NETLIST ?= $(firstword $(wildcard $(CHECK_FLOW)/9_final.v $(CHECK_FLOW)/4_global.v))
SCAN_REPORT ?= $(CHECK_FLOW)/4_global.log
HOLD_DEF ?= $(firstword $(wildcard $(CHECK_FLOW)/9_final.def $(CHECK_FLOW)/8_route.def $(CHECK_FLOW)/6_cts.def $(CHECK_FLOW)/5_place.def))
CLOCK_DEF ?= $(firstword $(wildcard $(CHECK_FLOW)/9_final.def $(CHECK_FLOW)/6_cts.def $(CHECK_FLOW)/5_place.def))
CLOCK_SDC ?= constraints/func.sdc
CLOCK_CORNERS ?= slow typ fast
CLOCK_MEMORY_TAPS ?=
FINAL_SPEF = $(if $(filter %/9_final.def,$(CLOCK_DEF)),$(CHECK_FLOW)/9_final$(1).spef)
CLOCK_SPEF_slow ?= $(call FINAL_SPEF,_slow)
CLOCK_SPEF_typ ?= $(call FINAL_SPEF,)
CLOCK_SPEF_fast ?= $(call FINAL_SPEF,_fast)

.PHONY: checks checks-selftest xprop xprop-broken scan-flush scan-flush-cut hold-share hold-share-bad clock-report \
	clock-report-bad spare-reach spare-reach-bad spare-scan-rule-bad spare-skips-bad reset-report reset-report-bad \
	ruled-list ruled-list-bad congestion crosstalk-bad read-count read-count-bad read-skip-bad read-count-before \
	recovery-check-bad timing-by-kind reset-domains reset-domains-bad reset-edge reset-edge-bad
checks: xprop scan-flush hold-share clock-report spare-reach reset-report read-count reset-domains reset-edge
checks-selftest: xprop-broken scan-flush-cut hold-share-bad clock-report-bad spare-reach-bad spare-scan-rule-bad ruled-list-bad \
	spare-skips-bad reset-report-bad read-count-bad read-skip-bad recovery-check-bad reset-domains-bad reset-edge-bad

# sim_verdict(check, log, tag): the testbench's pass line after a clean exit, else its failure
sim_verdict = \
	if [ $$status -eq 0 ] && grep -q '$(3) PASS' $(2); then \
		sed -n 's/^.*$(3) PASS: /$(1): PASS, /p' $(2); \
	else \
		reason=$$(grep -m1 '$(3) FAIL' $(2) | sed 's/^.*$(3) FAIL:* *//'); \
		echo "$(1): FAIL, $${reason:-the simulator stopped with status $$status} (log $(2))"; \
		exit 1; \
	fi

# X PROPAGATION
# xprop_run(folder, RTL files[, bench, check name]): the bench defaults to tests/xprop_tb.sv and the
# name to xprop
xprop_run = mkdir -p $(1) && \
	$(call simulate,xprop_tb,$(CELL_MODELS) $(MEMORY_MODELS) $(2) $(or $(3),tests/xprop_tb.sv),$(1)/sim.log); status=$$?; \
	grep '^XPROP:' $(1)/sim.log; \
	$(call sim_verdict,$(or $(4),xprop),$(1)/sim.log,XPROP)

xprop:
	@rm -rf $(CHECKS)/xprop
	@$(call xprop_run,$(CHECKS)/xprop,$(CHECK_RTL))

# A copy of the RTL whose ring segment keeps its data stages' reset but not its frame stages'.
BROKEN_RTL = $(CHECKS)/xprop_broken
xprop-broken:
	@rm -rf $(BROKEN_RTL) && mkdir -p $(BROKEN_RTL)/rtl && cp $(CHECK_RTL) $(BROKEN_RTL)/rtl/
	@grep -q "frame_stage <= 51'd0;" $(BROKEN_RTL)/rtl/exseq_ring.v || \
		{ echo "xprop-broken: FAIL, the ring has no frame stage reset to remove"; exit 1; }
	@sed -i "/frame_stage <= 51'd0;/d" $(BROKEN_RTL)/rtl/exseq_ring.v
	@if ( $(call xprop_run,$(BROKEN_RTL),$(addprefix $(BROKEN_RTL)/rtl/,$(notdir $(CHECK_RTL)))) ); then \
		echo "xprop-broken: FAIL, the check passed a ring without its frame stage reset"; exit 1; \
	else \
		echo "xprop-broken: PASS, the check failed on a ring without its frame stage reset"; \
	fi

# RESETS ON A COPY EDGE
# Each domain's reset swept over the other domain's copy edge of the transfers, on the RTL or on the
# copy that RESET_EDGE_RTL names.
RESET_EDGE_RTL ?= $(CHECK_RTL)
# reset_edge_run(folder, RTL files, check name)
reset_edge_run = mkdir -p $(1) && \
	$(call simulate,reset_edge_tb,$(CELL_MODELS) $(MEMORY_MODELS) $(2) tests/reset_edge_tb.sv,$(1)/sim.log); status=$$?; \
	grep '^RESET EDGE:' $(1)/sim.log; \
	$(call sim_verdict,$(3),$(1)/sim.log,RESET EDGE)

reset-edge:
	@rm -rf $(CHECKS)/reset_edge
	@$(call reset_edge_run,$(CHECKS)/reset_edge,$(RESET_EDGE_RTL),reset-edge)

# A copy of the RTL whose pending set loads from the ring's held payload, which a ring reset clears,
# instead of from the core's staging register.
RESET_EDGE_BAD = $(CHECKS)/reset_edge_bad
reset-edge-bad:
	@rm -rf $(RESET_EDGE_BAD) && mkdir -p $(RESET_EDGE_BAD)/rtl && cp $(CHECK_RTL) $(RESET_EDGE_BAD)/rtl/
	@grep -q 'pending_set <= staging_payload;' $(RESET_EDGE_BAD)/rtl/exseq_config_sync.v || \
		{ echo "reset-edge-bad: FAIL, the pending set has no load from the staging payload to replace"; exit 1; }
	@sed -i 's/pending_set <= staging_payload;/pending_set <= hold_payload;/' $(RESET_EDGE_BAD)/rtl/exseq_config_sync.v
	@if ( $(call reset_edge_run,$(RESET_EDGE_BAD),$(addprefix $(RESET_EDGE_BAD)/rtl/,$(notdir $(CHECK_RTL))),reset-edge) ); then \
		echo "reset-edge-bad: FAIL, the bench passed a pending set loaded from the ring's held payload"; exit 1; \
	elif grep -q 'RESET EDGE FAIL: [1-9][0-9]* mixed outcomes' $(RESET_EDGE_BAD)/sim.log; then \
		echo "reset-edge-bad: PASS, the bench failed on a pending set loaded from the ring's held payload:" \
			"$$(grep -m1 -o 'RESET EDGE FAIL: [0-9]* mixed outcomes' $(RESET_EDGE_BAD)/sim.log | sed 's/^RESET EDGE FAIL: //')"; \
	else \
		echo "reset-edge-bad: FAIL, the bench failed for another reason (log $(RESET_EDGE_BAD)/sim.log)"; exit 1; \
	fi

# SCAN FLUSH
# scan_run(folder, tracer arguments): trace every chain, then shift a pattern through all of them
scan_run = rm -rf $(1) && mkdir -p $(1) && \
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --lef $(CHECK_LEF) --report $(SCAN_REPORT) --out $(1) $(2) \
		> $(1)/trace.log 2>&1; traced=$$?; \
	cat $(1)/trace.log; \
	if [ -s $(1)/plusargs.f ]; then \
		$(call simulate,scan_flush_tb,-f $(1)/plusargs.f $(CELL_MODELS) $(MEMORY_MODELS) $$(cat $(1)/netlist.f) tests/scan_flush_tb.sv,$(1)/sim.log); \
		status=$$?; \
	else status=1; touch $(1)/sim.log; fi; \
	grep 'SCAN FLUSH: chain' $(1)/sim.log | grep -v ' 0 wrong$$'; \
	if [ $$traced -eq 0 ] && [ $$status -eq 0 ] && grep -q 'SCAN FLUSH PASS' $(1)/sim.log; then \
		echo "scan-flush: PASS, $$(sed -n 's/^.*SCAN FLUSH PASS: //p' $(1)/sim.log), lengths $$(sed -n 's/^.*traced lengths //p' $(1)/trace.log), $(SCAN_NETLIST)"; \
	else \
		wrong=$$(grep -c 'SCAN FLUSH: chain .* [1-9][0-9]* wrong$$' $(1)/sim.log); \
		echo "scan-flush: FAIL, tracing $$([ $$traced -eq 0 ] && echo passed || echo failed), wrong bits on $$wrong of 9 chains, simulator status $$status (logs in $(1))"; \
		exit 1; \
	fi

scan-flush:
	@$(call scan_run,$(CHECKS)/scan,)

# A copy of the netlist with chain 3 opened halfway.
scan-flush-cut:
	@if ( $(call scan_run,$(CHECKS)/scan_cut,--cut 3) ); then \
		echo "scan-flush-cut: FAIL, the check passed an open chain"; exit 1; \
	else \
		echo "scan-flush-cut: PASS, the check failed on an open chain"; \
	fi

# HOLD BUFFER SHARE
hold-share:
	@mkdir -p $(CHECKS)/hold
	@test -n "$(HOLD_DEF)" || { echo "hold-share: FAIL, no layout to judge"; exit 1; }
	@echo "hold-share: $(HOLD_DEF)"
	@python3 scripts/hold_share.py $(HOLD_DEF) --lef $(CHECK_LEF) --list $(CHECKS)/hold/cells.txt

hold-share-bad:
	@if python3 scripts/hold_share.py tests/cases/hold_share_bad.def --lef $(CHECK_LEF); then \
		echo "hold-share-bad: FAIL, the check passed tests/cases/hold_share_bad.def"; exit 1; \
	else \
		echo "hold-share-bad: PASS, the check failed on tests/cases/hold_share_bad.def"; \
	fi

# CLOCK ARRIVAL
# One session a corner. Without a corner's SPEF, wires are estimated from the placement.
clock-report:
	@rm -rf $(CHECKS)/clock && mkdir -p $(CHECKS)/clock
	@test -n "$(CLOCK_DEF)" || { echo "clock-report: FAIL, no layout to report"; exit 1; }
	@skews=""; \
	for corner in $(CLOCK_CORNERS); do \
		case $$corner in slow) spef="$(CLOCK_SPEF_slow)";; typ) spef="$(CLOCK_SPEF_typ)";; fast) spef="$(CLOCK_SPEF_fast)";; esac; \
		CORNER=$$corner DEF=$(CLOCK_DEF) SDC=$(CLOCK_SDC) SPEF=$$spef REPORT=$(CHECKS)/clock/$$corner.rpt \
			MEMORIES="$(CHECK_MEMORIES)" MEMORY_TAPS=$(CLOCK_MEMORY_TAPS) \
			openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/clock_report.tcl \
			> $(CHECKS)/clock/$$corner.log 2>&1 || \
			{ grep -m1 'clock-report: FAIL' $(CHECKS)/clock/$$corner.log || \
				echo "clock-report: FAIL, openroad stopped at $$corner (log $(CHECKS)/clock/$$corner.log)"; exit 1; }; \
		cat $(CHECKS)/clock/$$corner.rpt; \
		skews="$$skews $$corner $$(awk '$$1 == "clk_core" && $$2 == "registers" { print $$7 }' $(CHECKS)/clock/$$corner.rpt)"; \
	done; \
	echo "clock-report: done, $(CLOCK_DEF), clk_core register skew (ns):$$skews"

# A layout without the clock ports.
clock-report-bad:
	@if $(MAKE) --no-print-directory -f scripts/checks.mk clock-report CHECKS=$(CHECKS)/clock_bad \
		CLOCK_DEF=tests/cases/hold_share_bad.def CLOCK_CORNERS=typ CLOCK_SPEF_typ=; then \
		echo "clock-report-bad: FAIL, the report ran on a layout without clocks"; exit 1; \
	else \
		echo "clock-report-bad: PASS, the report failed on tests/cases/hold_share_bad.def"; \
	fi

# RESET DISTRIBUTION
# Recovery at slow and removal at fast, one session a corner. Without a corner's SPEF, wires are
# estimated from the placement, and arrivals mean something only once the clock tree is built.
RESET_DEF ?= $(firstword $(wildcard $(CHECK_FLOW)/9_final.def $(CHECK_FLOW)/6_cts.def))
RESET_SPEF_slow ?= $(if $(filter %/9_final.def,$(RESET_DEF)),$(CHECK_FLOW)/9_final_slow.spef)
RESET_SPEF_fast ?= $(if $(filter %/9_final.def,$(RESET_DEF)),$(CHECK_FLOW)/9_final_fast.spef)
reset-report:
	@rm -rf $(CHECKS)/reset && mkdir -p $(CHECKS)/reset
	@test -n "$(RESET_DEF)" || { echo "reset-report: FAIL, no layout to report"; exit 1; }
	@for corner in slow fast; do \
		case $$corner in slow) spef="$(RESET_SPEF_slow)";; fast) spef="$(RESET_SPEF_fast)";; esac; \
		CORNER=$$corner DEF=$(RESET_DEF) SDC=$(CLOCK_SDC) SPEF=$$spef REPORT=$(CHECKS)/reset/$$corner.rpt MEMORIES="$(CHECK_MEMORIES)" \
			openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/reset_report.tcl \
			> $(CHECKS)/reset/$$corner.log 2>&1 || \
			{ grep -m1 'reset-report: FAIL' $(CHECKS)/reset/$$corner.log || \
				echo "reset-report: FAIL, openroad stopped at $$corner (log $(CHECKS)/reset/$$corner.log)"; exit 1; }; \
		cat $(CHECKS)/reset/$$corner.rpt; \
	done; \
	echo "reset-report: done, $(RESET_DEF)"

# A layout without the reset synchronizers.
reset-report-bad:
	@if $(MAKE) --no-print-directory -f scripts/checks.mk reset-report CHECKS=$(CHECKS)/reset_bad \
		RESET_DEF=tests/cases/hold_share_bad.def RESET_SPEF_slow= RESET_SPEF_fast=; then \
		echo "reset-report-bad: FAIL, the report ran on a layout without reset synchronizers"; exit 1; \
	else \
		echo "reset-report-bad: PASS, the report failed on tests/cases/hold_share_bad.def"; \
	fi

# RESET DOMAINS
# Every register of the synthesized netlist against the registers that its D pin and its clock
# gates' enables read in its own clock domain, with test_mode and scan_en held at 0.
RESET_DOMAINS_NETLIST ?= $(CHECK_FLOW)/synth/synth.v
RESET_DOMAINS_SDC ?= constraints/func.sdc
RESET_DOMAINS_LIBERTY = $(CHECK_VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach memory,$(CHECK_MEMORIES),$(CHECK_VIEWS)/lib/$(memory)_slow_1p08V_125C.lib)

# reset_domains_run(netlist, log): the report, and a failure unless it ends on the pass line
reset_domains_run = python3 scripts/reset_domains.py $(1) --liberty $(RESET_DOMAINS_LIBERTY) > $(2) 2>&1; status=$$?; \
	cat $(2); \
	if [ $$status -ne 0 ] && ! tail -n 1 $(2) | grep -q '^reset-domains: FAIL'; then \
		echo "reset-domains: FAIL, the check stopped with status $$status (log $(2))"; \
	fi; \
	[ $$status -eq 0 ] && tail -n 1 $(2) | grep -q '^reset-domains: PASS'

reset-domains:
	@test -f $(RESET_DOMAINS_NETLIST) || { echo "reset-domains: FAIL, no netlist $(RESET_DOMAINS_NETLIST)"; exit 1; }
	@mkdir -p $(CHECKS)
	@$(call reset_domains_run,$(RESET_DOMAINS_NETLIST),$(CHECKS)/reset_domains.log)

# A copy of the RTL whose configuration staging registers are cleared by the ring's reset as well,
# so that the core's pending set loads from registers that a ring reset clears.
RESET_DOMAINS_BAD = $(CHECKS)/reset_domains_bad
reset-domains-bad: THREADS = $(CHECK_THREADS)
reset-domains-bad:
	@rm -rf $(RESET_DOMAINS_BAD) && mkdir -p $(RESET_DOMAINS_BAD)/rtl $(RESET_DOMAINS_BAD)/synth && cp $(CHECK_RTL) $(RESET_DOMAINS_BAD)/rtl/
	@sed -i -e 's/^\( *wire *\)staging_clk;$$/&\n\1staging_rst_n = core_rst_n \& ring_rst_n;/' \
		-e '/always @(posedge staging_clk or negedge core_rst_n)/,/^    end$$/ s/core_rst_n/staging_rst_n/g' \
		$(RESET_DOMAINS_BAD)/rtl/exseq_config_sync.v
	@grep -q '^ *wire *staging_rst_n = core_rst_n & ring_rst_n;$$' $(RESET_DOMAINS_BAD)/rtl/exseq_config_sync.v && \
		grep -q 'always @(posedge staging_clk or negedge staging_rst_n)' $(RESET_DOMAINS_BAD)/rtl/exseq_config_sync.v && \
		grep -q 'if (!staging_rst_n)' $(RESET_DOMAINS_BAD)/rtl/exseq_config_sync.v || \
		{ echo "reset-domains-bad: FAIL, the configuration sync has no staging register reset to widen"; exit 1; }
	@printf '%s\n' $(addprefix $(RESET_DOMAINS_BAD)/rtl/,$(notdir $(CHECK_RTL))) > $(RESET_DOMAINS_BAD)/synth/rtl.f
	@$(call synthesize,$(RESET_DOMAINS_BAD)/synth/rtl.f,$(RESET_DOMAINS_SDC),$(RESET_DOMAINS_BAD)/synth) || \
		{ echo "reset-domains-bad: FAIL, synthesis of the copy stopped (log $(RESET_DOMAINS_BAD)/synth/synth.log)"; exit 1; }
	@log=$(RESET_DOMAINS_BAD)/check.log; \
	if ( $(call reset_domains_run,$(RESET_DOMAINS_BAD)/synth/synth.v,$$log) ) > /dev/null; then \
		echo "reset-domains-bad: FAIL, the check passed a pending set that loads from staging registers cleared by the ring's reset"; exit 1; \
	elif grep -q '^crossing: `u_ring.u_config_sync.pending_set` \[[0-9]* bits\] <- `u_ring.u_config_sync.staging_payload` \[[0-9]* bits\] over rst_ring_n$$' $$log \
			&& tail -n 1 $$log | grep -q '^reset-domains: FAIL, .* 0 errors,'; then \
		echo "reset-domains-bad: PASS, $$(grep -m1 '^crossing: `u_ring.u_config_sync.pending_set` .* <- `u_ring.u_config_sync.staging_payload`' $$log)"; \
		echo "reset-domains-bad: $$(tail -n 1 $$log)"; \
	else \
		echo "reset-domains-bad: FAIL, the check failed for another reason (log $$log)"; exit 1; \
	fi

# SPARE CELLS
# The floorplan check on the final layout, which also measures every register's distance to the
# nearest spare group.
SPARE_DEF ?= $(CHECK_FLOW)/9_final.def
spare-reach:
	@test -f $(SPARE_DEF) || { echo "spare-reach: FAIL, no final layout $(SPARE_DEF)"; exit 1; }
	@mkdir -p $(CHECKS)
	@python3 scripts/check_floorplan.py $(FLOORPLAN_OPTIONS) --stage final $(SPARE_DEF) > $(CHECKS)/spare_reach.log 2>&1; status=$$?; \
	grep -E '^(spare groups|FAIL)' $(CHECKS)/spare_reach.log; \
	if [ $$status -eq 0 ]; then echo "spare-reach: PASS, $(SPARE_DEF)"; \
	else echo "spare-reach: FAIL, floorplan check on $(SPARE_DEF) (log $(CHECKS)/spare_reach.log)"; exit 1; fi

# bad_floorplan(name, DEF edit, expected failure): the floorplan check must fail on an edited copy
define bad_floorplan
	@mkdir -p $(CHECKS)/$(1)
	@test -f $(SPARE_DEF) || { echo "$(1): FAIL, no final layout $(SPARE_DEF)"; exit 1; }
	@sed -E $(2) $(SPARE_DEF) > $(CHECKS)/$(1)/bad.def
	@if python3 scripts/check_floorplan.py $(FLOORPLAN_OPTIONS) --stage final $(CHECKS)/$(1)/bad.def > $(CHECKS)/$(1)/check.log 2>&1; then \
		echo "$(1): FAIL, the floorplan check passed the edited layout"; exit 1; \
	elif grep -q '$(3)' $(CHECKS)/$(1)/check.log; then \
		echo "$(1): PASS, the check failed: $$(grep -m1 '$(3)' $(CHECKS)/$(1)/check.log)"; \
	else \
		echo "$(1): FAIL, the check failed for another reason (log $(CHECKS)/$(1)/check.log)"; exit 1; \
	fi
endef

# The first twenty groups, along the south edge, are taken out.
spare-reach-bad:
	$(call bad_floorplan,spare-reach-bad,'/^ *- spare_g0[01][0-9]_/d',from a spare group)

# A spare register under another name is a plain register without scan.
spare-scan-rule-bad:
	$(call bad_floorplan,spare-scan-rule-bad,'s/spare_g000_reg/plain_g000_reg/g',no scan twin and are not spares)

# The scan swap, the scan stitch and the flow's unclocked-register check on a placed database in
# which one spare register has lost its name: the swap must take it, and the other two must stop.
SPARE_BAD = $(CHECKS)/spare_skips_bad
spare-skips-bad:
	@rm -rf $(SPARE_BAD) && mkdir -p $(SPARE_BAD)
	@RESULTS=$(SPARE_BAD) SOURCE=$(CHECK_FLOW)/4_global.odb $(call layout,tests/spare_bad.tcl,$(SPARE_BAD)/prepare.log) || \
		{ echo "spare-skips-bad: FAIL, the bad database was not written (log $(SPARE_BAD)/prepare.log)"; exit 1; }
	@cp $(SPARE_BAD)/bad.odb $(SPARE_BAD)/1_floorplan.odb
	@RESULTS=$(SPARE_BAD) SDC=constraints/func.sdc $(call layout,flow/scan_replace.tcl,$(SPARE_BAD)/swap.log) || true
	@if grep -q 'SCAN swapped 1 flops, 0 plain flops left' $(SPARE_BAD)/swap.log; then \
		echo "spare-skips-bad: scan swap PASS, it took the renamed register"; \
	else echo "spare-skips-bad: scan swap FAIL, $$(grep -m1 'SCAN\|Error' $(SPARE_BAD)/swap.log)"; exit 1; fi
	@if RESULTS=$(SPARE_BAD) $(call layout,tests/spare_stitch_bad.tcl,$(SPARE_BAD)/stitch.log); then \
		echo "spare-skips-bad: scan stitch FAIL, it ran on the renamed register"; exit 1; \
	elif grep -q 'plain_g000_reg is a register without scan and not a spare' $(SPARE_BAD)/stitch.log; then \
		echo "spare-skips-bad: scan stitch PASS, it stopped on the renamed register"; \
	else echo "spare-skips-bad: scan stitch FAIL, it stopped for another reason (log $(SPARE_BAD)/stitch.log)"; exit 1; fi
	@if RESULTS=$(SPARE_BAD) STAGE=bad MODE_SDCS="constraints/func.sdc constraints/shift.sdc" \
		$(call layout,flow/placed_checks.tcl,$(SPARE_BAD)/checks.log); then \
		echo "spare-skips-bad: unclocked-register check FAIL, it passed the renamed register"; exit 1; \
	elif grep -q 'unclocked register pins that are not spares, such as plain_g000_reg/CLK' $(SPARE_BAD)/checks.log; then \
		echo "spare-skips-bad: unclocked-register check PASS, it failed on the renamed register"; \
	else echo "spare-skips-bad: unclocked-register check FAIL, it failed for another reason (log $(SPARE_BAD)/checks.log)"; exit 1; fi

# WINDOW READS
# Every bench case of the design, with the read monitor bound into the testbench. The monitor
# compares each issued word's bank reads with the banks that the word's mirrors take pixels from,
# or with all four of its banks under +read_rule=four.
READ_COUNT = $(CHECKS)/read_count
READ_MONITOR = tests/read_count_monitor.sv
READ_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
# Sign-off takes twelve runs of the bench at most, so the second seed of the stalls case runs here
# on the RTL, beside the design's own runs.
BENCH_MORE_RUNS = +test=stalls,+seed=2
READ_CASES := $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))') \
	$(BENCH_MORE_RUNS)

# read_count_run(label, folder, RTL files, monitor or nothing, monitor plusargs): a line a case, each
# case's verdict in folder/verdicts, and a failure if any case failed. Without a monitor only the
# bench's own verdict counts.
read_count_run = rm -rf $(2) && mkdir -p $(2) && failed=0 && \
	for case in $(READ_CASES); do \
		name=$$(echo $$case | sed 's/^+test=//; s/,+/_/g; s/=//g'); log=$(2)/$$name.log; \
		$(call simulate,exseq_slice_tb,$(CELL_MODELS) $(MEMORY_MODELS) $(3) $(READ_BENCH) $(4) $$(echo $$case | tr , ' ') $(5),$$log); \
		status=$$?; \
		sed -n "s/^READ COUNT: \([a-z]\)/$(1): $$name: \1/p" $$log; \
		if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log \
			&& { [ -z "$(4)" ] || grep -q '^READ COUNT PASS' $$log; }; then \
			verdict=PASS; \
		else \
			reason=$$(grep -m1 -o 'READ COUNT FAIL.*' $$log || grep -m1 -o 'BENCH FAIL.*' $$log); \
			verdict="FAIL, $${reason:-the simulator stopped with status $$status} (log $$log)"; failed=$$((failed + 1)); \
		fi; \
		echo "$$name $$verdict" >> $(2)/verdicts; \
		echo "$(1): $$name: $$verdict"; \
	done; \
	if [ $$failed -eq 0 ]; then echo "$(1): PASS, $(words $(READ_CASES)) cases"; \
	else echo "$(1): FAIL, $$failed of $(words $(READ_CASES)) cases"; exit 1; fi

read-count:
	@$(call read_count_run,read-count,$(READ_COUNT),$(CHECK_RTL),$(READ_MONITOR),)

# A copy of the RTL whose window reads all four banks of every word, as the issue register's
# read_banks gives them. Every case that fails must fail on extra reads alone, with the bench passing.
READ_COUNT_BAD = $(CHECKS)/read_count_bad
read-count-bad:
	@rm -rf $(READ_COUNT_BAD) && mkdir -p $(READ_COUNT_BAD)/rtl && cp $(CHECK_RTL) $(READ_COUNT_BAD)/rtl/
	@sed -i '/exseq_window u_window/,/);/ s/\(\.read_enables *\)(read_enables)/\1(read_banks)/' $(READ_COUNT_BAD)/rtl/exseq_slice.v
	@sed -n '/exseq_window u_window/,/);/p' $(READ_COUNT_BAD)/rtl/exseq_slice.v | grep -q '\.read_enables *(read_banks)' || \
		{ echo "read-count-bad: FAIL, the window takes no read_enables to replace"; exit 1; }
	@if ( $(call read_count_run,read-count,$(READ_COUNT_BAD)/run,$(addprefix $(READ_COUNT_BAD)/rtl/,$(notdir $(CHECK_RTL))),$(READ_MONITOR),) ); then \
		echo "read-count-bad: FAIL, the check passed a window that reads all four banks"; exit 1; \
	fi; \
	verdicts=$(READ_COUNT_BAD)/run/verdicts; \
	right=$$(grep -c ' FAIL, READ COUNT FAIL: [0-9]* words read banks that the rule does not need (' $$verdicts); \
	others=$$(grep ' FAIL' $$verdicts | grep -vc ' FAIL, READ COUNT FAIL: [0-9]* words read banks that the rule does not need ('); \
	benches=$$(grep -L '^BENCH PASS' $(READ_COUNT_BAD)/run/*.log | wc -l); \
	if [ $$right -gt 0 ] && [ $$others -eq 0 ] && [ $$benches -eq 0 ]; then \
		echo "read-count-bad: PASS, the check failed $$right cases on extra reads alone, the bench passed all"; \
	else \
		echo "read-count-bad: FAIL, $$right cases failed on extra reads, $$others for another reason," \
			"$$benches without the bench's pass line (verdicts $$verdicts)"; exit 1; \
	fi

# A copy of the RTL whose window never reads bank b0 + 4, the second word of row A + 1. The bench
# alone, without the monitor, must fail on some case.
READ_SKIP_BAD = $(CHECKS)/read_skip_bad
read-skip-bad:
	@rm -rf $(READ_SKIP_BAD) && mkdir -p $(READ_SKIP_BAD)/rtl && cp $(CHECK_RTL) $(READ_SKIP_BAD)/rtl/
	@sed -i "s/^\( *\.read *\)(\(read_[a-z_]*\[bank\]\))/\1(\2 \& (offset != 3'd4))/" $(READ_SKIP_BAD)/rtl/exseq_window.v
	@grep -q "\.read *(read_[a-z_]*\[bank\] & (offset != 3'd4))" $(READ_SKIP_BAD)/rtl/exseq_window.v || \
		{ echo "read-skip-bad: FAIL, the window has no bank read to cut"; exit 1; }
	@if ( $(call read_count_run,bench,$(READ_SKIP_BAD)/run,$(addprefix $(READ_SKIP_BAD)/rtl/,$(notdir $(CHECK_RTL))),,) ); then \
		echo "read-skip-bad: FAIL, the bench passed a window that never reads b0 + 4"; exit 1; \
	fi; \
	caught=$$(grep ' FAIL, BENCH FAIL' $(READ_SKIP_BAD)/run/verdicts | cut -d' ' -f1 | paste -sd' '); \
	if [ -n "$$caught" ]; then \
		echo "read-skip-bad: PASS, the bench failed a window that never reads b0 + 4 in $$caught"; \
	else \
		echo "read-skip-bad: FAIL, no case failed with the bench's own failure (verdicts $(READ_SKIP_BAD)/run/verdicts)"; exit 1; \
	fi

# The release 1.2 RTL, whose window reads all four banks of every issued word.
READ_BEFORE = $(CHECKS)/read_count_before
READ_BEFORE_COMMIT = 0280db7
read-count-before:
	@rm -rf $(READ_BEFORE) && mkdir -p $(READ_BEFORE)/rtl
	@for file in $(CHECK_RTL); do \
		git show $(READ_BEFORE_COMMIT):$$file > $(READ_BEFORE)/rtl/$$(basename $$file) || \
			{ echo "read-count-before: FAIL, no $$file in $(READ_BEFORE_COMMIT)"; exit 1; }; \
	done
	@$(call read_count_run,read-count-before,$(READ_BEFORE)/run,$(addprefix $(READ_BEFORE)/rtl/,$(notdir $(CHECK_RTL))),$(READ_MONITOR),+read_rule=four)

.DEFAULT_GOAL := $(goal_before_checks)

# ROUTING RULES
# The nets that carry a rule on each final layout against the list that the flow assigned on A.
RULED_REFERENCE ?= build/flow/6_cts.rules
RULED_LAYOUTS ?= $(wildcard build/flow/9_final.def build/eco_b/9_final.def build/eco_a1/9_final.def build/eco_b1/9_final.def)
ruled-list:
	@test -f $(RULED_REFERENCE) || { echo "ruled-list: FAIL, no list $(RULED_REFERENCE)"; exit 1; }
	@test -n "$(RULED_LAYOUTS)" || { echo "ruled-list: FAIL, no final layout"; exit 1; }
	@mkdir -p $(CHECKS)
	@if python3 scripts/ruled_nets.py $(RULED_REFERENCE) $(RULED_LAYOUTS) > $(CHECKS)/ruled_list.log 2>&1; then \
		cat $(CHECKS)/ruled_list.log; echo "ruled-list: PASS, $(words $(RULED_LAYOUTS)) layouts"; \
	else cat $(CHECKS)/ruled_list.log; echo "ruled-list: FAIL (log $(CHECKS)/ruled_list.log)"; exit 1; fi

# A copy of the A layout with the rule taken off its first ruled clock net
RULED_BAD_DEF ?= build/flow/9_final.def
ruled-list-bad:
	@mkdir -p $(CHECKS)/ruled_bad
	@test -f $(RULED_BAD_DEF) || { echo "ruled-list-bad: FAIL, no final layout $(RULED_BAD_DEF)"; exit 1; }
	@awk '!done && /NONDEFAULTRULE clock_rule/ { sub(/ \+ NONDEFAULTRULE clock_rule/, ""); done = 1 } { print }' \
		$(RULED_BAD_DEF) > $(CHECKS)/ruled_bad/bad.def
	@if python3 scripts/ruled_nets.py $(RULED_REFERENCE) $(CHECKS)/ruled_bad/bad.def > $(CHECKS)/ruled_bad/check.log 2>&1; then \
		echo "ruled-list-bad: FAIL, the check passed a layout with one rule removed"; exit 1; \
	elif grep -q 'lost or changed their rule' $(CHECKS)/ruled_bad/check.log; then \
		echo "ruled-list-bad: PASS, $$(grep -m1 FAIL $(CHECKS)/ruled_bad/check.log)"; \
	else echo "ruled-list-bad: FAIL, the check failed for another reason (log $(CHECKS)/ruled_bad/check.log)"; exit 1; fi

# CONGESTION BY REGION
# Global-route demand at the bank channel mouths, the inside corner and past the column enable bank.
CONGESTION_OPTIONS ?=
congestion:
	@test -f $(CHECK_FLOW)/7_groute.guide || { echo "congestion: FAIL, no guides $(CHECK_FLOW)/7_groute.guide"; exit 1; }
	@mkdir -p $(CHECKS)
	@python3 scripts/region_congestion.py $(CHECK_FLOW)/7_groute.def $(CHECK_FLOW)/7_groute.guide \
		--rules $(CHECK_FLOW)/6_cts.rules $(CONGESTION_OPTIONS) > $(CHECKS)/congestion.rpt; status=$$?; \
		cat $(CHECKS)/congestion.rpt; exit $$status

# CROSSTALK ESTIMATE
# The base flow's last stage, the B stepping's ECO and the metal ECO must each stop on two copies of
# the A layout at global route: one whose upper reset tree buffers are cut to the smallest size, and
# one in which a shared tie cell drives reset pins strung out over about 800 um. The estimate itself
# passes over tie nets, so the second stops on the tie nets' length limit.
BAD_CROSSTALK = $(CHECKS)/crosstalk_bad
# stops_on_crosstalk(label, folder, stage script, constraints, start, bad copy, class): the stage must
# pass and the estimate stop on a net of the class
define stops_on_crosstalk
	@RESULTS=$(BAD_CROSSTALK)/$(2) START=$(5) SDC=$(4) $(call layout,$(3),$(BAD_CROSSTALK)/$(2).log) || \
		{ echo "crosstalk-bad: FAIL, $(1) stopped before the estimate (log $(BAD_CROSSTALK)/$(2).log)"; exit 1; }
	@if RESULTS=$(BAD_CROSSTALK)/$(2) SDC=$(4) STAGE=$(2) $(call layout,flow/crosstalk.tcl,$(BAD_CROSSTALK)/$(2)_crosstalk.log); then \
		echo "crosstalk-bad: FAIL, the estimate passed $(1) with $(6)"; exit 1; \
	elif grep -q 'crosstalk: .* has flagged clock, reset or tie nets: .*($(7)' $(BAD_CROSSTALK)/$(2)_crosstalk.log; then \
		echo "crosstalk-bad: PASS, $(1) with $(6) stopped: $$(grep -m1 -o 'crosstalk: .* has flagged.*' $(BAD_CROSSTALK)/$(2)_crosstalk.log | cut -c1-160)"; \
	else echo "crosstalk-bad: FAIL, the estimate on $(1) with $(6) stopped for another reason (log $(BAD_CROSSTALK)/$(2)_crosstalk.log)"; exit 1; fi
endef

# bad_route(folder, copy script): the copy at global route, then its detailed route
define bad_route
	@RESULTS=$(BAD_CROSSTALK)/$(1) START=build/flow STAGE=7_groute SDC=constraints/func.sdc \
		$(call layout,$(2),$(BAD_CROSSTALK)/$(1)_copy.log) || \
		{ echo "crosstalk-bad: FAIL, no bad copy from $(2) (log $(BAD_CROSSTALK)/$(1)_copy.log)"; exit 1; }
	@RESULTS=$(BAD_CROSSTALK)/$(1) SDC=constraints/func.sdc \
		$(call layout,flow/detail_route.tcl,$(BAD_CROSSTALK)/$(1)_detail_route.log)
endef

crosstalk-bad:
	@rm -rf $(BAD_CROSSTALK) && mkdir -p $(BAD_CROSSTALK)
	@test -f build/flow/7_groute.odb || { echo "crosstalk-bad: FAIL, no global route build/flow/7_groute.odb"; exit 1; }
	$(call bad_route,route,tests/crosstalk_bad.tcl)
	$(call stops_on_crosstalk,the base flow,route,flow/final.tcl,constraints/func.sdc,,the weakened reset tree,reset/D)
	$(call stops_on_crosstalk,the B stepping's ECO,eco_b,eco/b_stepping.tcl,constraints/b/func.sdc,$(BAD_CROSSTALK)/route,the weakened reset tree,reset/D)
	$(call stops_on_crosstalk,the metal ECO,revision1,eco/revision1.tcl,constraints/func.sdc,$(BAD_CROSSTALK)/route,the weakened reset tree,reset/D)
	$(call bad_route,tie_route,tests/crosstalk_tie_bad.tcl)
	$(call stops_on_crosstalk,the base flow,tie_route,flow/final.tcl,constraints/func.sdc,,the long tie net,reset/tie)
	$(call stops_on_crosstalk,the B stepping's ECO,tie_eco_b,eco/b_stepping.tcl,constraints/b/func.sdc,$(BAD_CROSSTALK)/tie_route,the long tie net,reset/tie)
	$(call stops_on_crosstalk,the metal ECO,tie_revision1,eco/revision1.tcl,constraints/func.sdc,$(BAD_CROSSTALK)/tie_route,the long tie net,reset/tie)

# RECORD FIGURES
# Cell area by class and the registers behind each clock gate, from the latest layout
.PHONY: cell-area gate-share
AREA_DEF ?= $(HOLD_DEF)
cell-area:
	@mkdir -p $(CHECKS)
	@test -n "$(AREA_DEF)" || { echo "cell-area: FAIL, no layout to read"; exit 1; }
	@echo "cell-area: $(AREA_DEF)"
	@python3 scripts/cell_area.py $(AREA_DEF) --lef $(CHECK_LEF) --gates | tee $(CHECKS)/cell_area.txt

# Share of core cycles in which each clock gate is open on the workload case, from a probe bound to
# every gate of the RTL
gate-share:
	@rm -rf $(CHECKS)/gate_share && mkdir -p $(CHECKS)/gate_share
	@$(call simulate,exseq_slice_tb,$(MEMORY_MODELS) $(CELL_MODELS) $(CHECK_RTL) tb/exseq_slice_tb.sv tests/gate_share.sv \
		+test=workload,$(CHECKS)/gate_share/sim.log); status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS$$' $(CHECKS)/gate_share/sim.log \
			|| grep -q 'BENCH FAIL' $(CHECKS)/gate_share/sim.log || ! grep -q '^GATE ' $(CHECKS)/gate_share/sim.log; then \
		echo "gate-share: FAIL, no passing workload run with gate probes (log $(CHECKS)/gate_share/sim.log)"; exit 1; \
	fi; \
	sed -n 's/^GATE exseq_slice_tb\.dut\.\(.*\)\.probe cycles \([0-9]*\) open \([0-9]*\) share \(.*\)$$/\1 \2 \3 \4/p' \
		$(CHECKS)/gate_share/sim.log | sort | tee $(CHECKS)/gate_share/table.txt

# POWER RECOVERY ON EXTRACTION
# The final stage's check on the built layout, asked to keep more slack than any path has.
recovery-check-bad:
	@test -f $(CHECK_FLOW)/9_final.odb || { echo "recovery-check-bad: FAIL, no final layout $(CHECK_FLOW)/9_final.odb"; exit 1; }
	@mkdir -p $(CHECKS)
	@if RESULTS=$(CHECK_FLOW) SDC=$(CLOCK_SDC) MEMORIES="$(CHECK_MEMORIES)" RECOVERY_KEPT_NS=100 \
			$(call layout,flow/recovery_check.tcl,$(CHECKS)/recovery_check_bad.log); then \
		echo "recovery-check-bad: FAIL, the check passed cells with under 100 ns of slack"; exit 1; \
	elif grep -q 'recovery-check: .* keeps' $(CHECKS)/recovery_check_bad.log; then \
		echo "recovery-check-bad: PASS, $$(grep -m1 -o 'recovery-check: .*' $(CHECKS)/recovery_check_bad.log)"; \
	else \
		echo "recovery-check-bad: FAIL, the check stopped for another reason (log $(CHECKS)/recovery_check_bad.log)"; exit 1; \
	fi

# TIMING BY KIND
# Setup, recovery and gating endpoints of a final layout at slow, grouped by kind, with each kind's
# worst path split into its parts. A report for the run records, not a check with a limit.
KIND_DEF ?= $(CHECK_FLOW)/9_final.def
KIND_SPEF ?= $(CHECK_FLOW)/9_final_slow.spef
KIND_PERIOD ?= 7.143
KIND_SDC ?= constraints/func.sdc
timing-by-kind:
	@rm -rf $(CHECKS)/kinds && mkdir -p $(CHECKS)/kinds
	@DEF=$(KIND_DEF) SPEF=$(KIND_SPEF) SDC=$(KIND_SDC) CORE_PERIOD_NS=$(KIND_PERIOD) LIMIT_NS=8 MEMORIES="$(CHECK_MEMORIES)" \
		REPORT=$(CHECKS)/kinds/slow.rpt PATHS=$(CHECKS)/kinds/paths.rpt \
		openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/timing_by_kind.tcl > $(CHECKS)/kinds/slow.log 2>&1 || \
		{ grep -m1 'timing-by-kind: FAIL' $(CHECKS)/kinds/slow.log || \
			echo "timing-by-kind: FAIL, openroad stopped (log $(CHECKS)/kinds/slow.log)"; exit 1; }
	@cat $(CHECKS)/kinds/slow.rpt
