THREADS ?= 8

SYNTHESIS = gatesyn
LAYOUT = laypnr -exit -no_splash -threads $(THREADS)
EQUIVALENCE = eqcheck
SIMULATOR = poppy

# synthesize(file list, constraints, output folder)
synthesize = THREADS=$(THREADS) MEMORIES="$(MEMORIES)" $(SYNTHESIS) tools/synth.tcl $(1) $(2) $(3) > $(3)/synth.log 2>&1

# reference(file list, output file): the RTL as the equivalence check reads it, without the scan outputs
reference = $(SYNTHESIS) ref --top exseq_slice --threads $(THREADS) \
	--lib $(VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(MEMORIES:%=--lib $(VIEWS)/lib/%_slow_1p08V_125C.lib) \
	--remove-port scan_out --findings $(2).found -o $(2) $$(cat $(1))

# layout(stage script, log)
layout = $(LAYOUT) -log $(2) $(1) > /dev/null

# equivalence(job folder): run inside the folder, whose inputs lie one folder below
equivalence = cd $(1) && $(EQUIVALENCE) --config job.yaml > equiv.log 2>&1
