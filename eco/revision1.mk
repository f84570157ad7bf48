# Included ahead of the flow's rules, these rules must not become the default goal.
goal_before_revision1 := $(.DEFAULT_GOAL)

REVISION1 = build/rev1
REVISION1_STAMPS = $(REVISION1)/stamps
REVISION1_LOGS = $(REVISION1)/bench
REVISION1_TEST = rows
REVISION1_SOURCES := $(shell find rtl model tb tests -type f -not -path '*/__pycache__/*' | sort)
REVISION1_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
REVISION1_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
REVISION1_MEMORIES = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
REVISION1_MODELS = $(REVISION1_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(REVISION1_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(REVISION1_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach memory,$(REVISION1_MEMORIES),$(REVISION1_KIT)/sg13g2_sram/verilog/$(memory).v)

define revision1_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: revision1 bench-revision1 bench-base-case bench-revision1-cross FORCE
revision1: $(REVISION1)/design.json

# COPY
$(REVISION1_STAMPS)/copy: FORCE
	$(call revision1_stamp,$(REVISION1_SOURCES) design.json eco/revision1.patch eco/revision1.py eco/revision1.mk)

# The patch must apply without fuzz, so that a change near its lines in the frozen files stops here.
$(REVISION1)/design.json: $(REVISION1_STAMPS)/copy
	rm -rf $@ $(addprefix $(REVISION1)/,rtl model tb tests)
	cp -r rtl model tb tests $(REVISION1)/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(REVISION1) \
		-i $(abspath eco/revision1.patch) > $(REVISION1)/patch.log
	python3 $(REVISION1)/model/make_cases.py --out $(REVISION1)/tests/cases > $(REVISION1)/cases.log
	python3 eco/revision1.py design design.json $(REVISION1) > $@.new
	mv $@.new $@

# BENCH RUNS
# revision1_run(folder, RTL files, log): the run that holds the saturation case, from inside the folder
revision1_run = mkdir -p $(REVISION1_LOGS) && rm -f $(3) && \
	( cd $(1) && $(call simulate,exseq_slice_tb,$(REVISION1_MODELS) $(2) tb/exseq_slice_tb.sv \
		+test=$(REVISION1_TEST),$(abspath $(3))) ); status=$$?; touch $(3)

# revision1_verdict(check, log, case file, reads): a clean exit with the pass line last, and a case
# whose BLANKED_WORDS reads hold the given values, else a failure
revision1_verdict = \
	reads=$$(python3 eco/revision1.py reads $(3) BLANKED_WORDS); \
	if [ $$status -eq 0 ] && grep -q '^case $(REVISION1_TEST):' $(2) && [ "$$(tail -n 1 $(2))" = "BENCH PASS" ] \
		&& ! grep -q 'BENCH FAIL' $(2) && echo " $$reads " | grep -q ' $(4) '; then \
		echo "$(1): PASS, BLANKED_WORDS read as $$reads, $$(grep -m1 'ring runs checked' $(2)) (log $(2))"; \
	elif ! echo " $$reads " | grep -q ' $(4) '; then \
		echo "$(1): FAIL, the BLANKED_WORDS reads of $(3) ($${reads:-none}) do not hold $(4)"; \
		exit 1; \
	else \
		reason=$$(grep -m1 'BENCH FAIL' $(2) | sed 's/^.*BENCH FAIL:* *//'); \
		echo "$(1): FAIL, $${reason:-no pass line, simulator status $$status} (log $(2))"; \
		exit 1; \
	fi

# BLANKED_WORDS one frame before it passes 65,535 and after, on each revision
SATURATED_READS = 64512 65535 65535
WRAPPED_READS = 64512 2048

bench-revision1: $(REVISION1)/design.json
	@$(call revision1_run,$(REVISION1),$(REVISION1_RTL),$(REVISION1_LOGS)/revision1.log); \
	$(call revision1_verdict,$@,$(REVISION1_LOGS)/revision1.log,$(REVISION1)/tests/cases/$(REVISION1_TEST).stim.hex,$(SATURATED_READS))

bench-base-case:
	@$(call revision1_run,.,$(REVISION1_RTL),$(REVISION1_LOGS)/base.log); \
	$(call revision1_verdict,$@,$(REVISION1_LOGS)/base.log,tests/cases/$(REVISION1_TEST).stim.hex,$(WRAPPED_READS))

# The frozen RTL against the saturating expectations must fail, and only on the status reads that
# follow the 65,535th blanked word (read frames 2s12xxxxxxxx, command 2 at address 12). A crash, a
# time-out or any other failure fails this check.
CROSS_LOG = $(REVISION1_LOGS)/cross.log
bench-revision1-cross: $(REVISION1)/design.json
	@$(call revision1_run,$(REVISION1),$(abspath $(REVISION1_RTL)),$(CROSS_LOG)); \
	failures=$$(grep -c 'BENCH FAIL: ' $(CROSS_LOG)); \
	mismatches=$$(grep -c 'BENCH FAIL: .*ring run [0-9]*: expected 48 bits 2[0-9a-f]12' $(CROSS_LOG)); \
	if [ $$status -eq 0 ] && tail -n 1 $(CROSS_LOG) | grep -q '^BENCH FAIL (' && [ $$mismatches -gt 0 ] \
		&& [ $$mismatches -eq $$failures ]; then \
		echo "bench-revision1-cross: PASS, the frozen RTL failed the saturating case on $$mismatches BLANKED_WORDS" \
			"reads, first $$(grep -m1 'BENCH FAIL: ' $(CROSS_LOG) | sed 's/^.*ns: //') (log $(CROSS_LOG))"; \
	elif [ $$status -eq 0 ] && [ "$$(tail -n 1 $(CROSS_LOG))" = "BENCH PASS" ]; then \
		echo "bench-revision1-cross: FAIL, the frozen RTL passed the saturating case (log $(CROSS_LOG))"; exit 1; \
	else \
		echo "bench-revision1-cross: FAIL, the run did not fail on the BLANKED_WORDS reads alone:" \
			"$$failures failure lines, $$mismatches of them on BLANKED_WORDS, simulator status $$status (log $(CROSS_LOG))"; \
		exit 1; \
	fi

.DEFAULT_GOAL := $(goal_before_revision1)
