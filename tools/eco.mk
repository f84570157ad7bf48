# equivalence_b(job folder): the B stepping's final netlist against the RTL, from tools/equiv_b.yaml.
# Like the A job it runs inside the folder, whose inputs lie one folder below.
EQUIV_B_JOB = tools/equiv_b.yaml
equivalence_b = cd $(1) && $(EQUIVALENCE) --config job.yaml > equiv.log 2>&1
