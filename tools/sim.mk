SIM_THREADS ?= 4

# simulate(top, files and arguments, log): four states, with the kit's models functional and untimed
simulate = poppy sim --threads $(SIM_THREADS) +define+FUNCTIONAL -nospecify --top $(1) $(2) > $(3) 2>&1
