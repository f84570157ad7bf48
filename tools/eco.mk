# equivalence_b(job folder): the B stepping's final netlist against the RTL, from tools/equiv_b.yaml.
# Like the A job it runs inside the folder, whose inputs lie one folder below.
EQUIV_B_JOB = tools/equiv_b.yaml
equivalence_b = cd $(1) && $(EQUIVALENCE) --config job.yaml > equiv.log 2>&1

# A bad netlist's job: the B job with a wall budget of its own and the run's thread count, so that it
# can't run away. Only a difference found (exit 1) passes; a pass, no answer (exit 2), a time-out or
# any other end fails.
EQUIV_BAD_WALL_S = 600
# bad_job(job file, output)
bad_job = sed -e "s|@VIEWS@|$(VIEWS)|g" -e "s|^budget_wall_s:.*|budget_wall_s: $(EQUIV_BAD_WALL_S)|" \
	-e "s|^threads:.*|threads: $(THREADS)|" $(1) > $(2) && grep -qx 'budget_wall_s: $(EQUIV_BAD_WALL_S)' $(2)
# equivalence_refuted(job folder, check name)
equivalence_refuted = start=$$(date +%s); ( $(call equivalence_b,$(1)) ); status=$$?; seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 1 ] && grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(1)/equiv.log; then \
		echo "$(2): PASS, the check found a difference in $$seconds s:" \
			"$$(grep -m1 'Found difference for PO' $(1)/equiv.log | sed 's/^.*Found difference for //'), $$(grep -m1 'diagnosis: suspect' \
			$(1)/equiv.log | sed 's/^.*suspect: //') (log $(1)/equiv.log)"; \
	else \
		echo "$(2): FAIL, exit $$status after $$seconds s, $$(grep -m1 'Verdict:' $(1)/equiv.log | sed 's/^.*Verdict: //')" \
			"(log $(1)/equiv.log)"; \
		exit 1; \
	fi
