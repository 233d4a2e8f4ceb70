# SIMULATOR
SIM ?= poppy
SIM_THREADS ?= 2

# sim(WORK, FILE_LIST, TOP, SEED, ARGUMENTS): one compile and run from X, log in WORK/sim.log
sim = $(SIM) sim -f $(2) --top $(3) --seed $(4) --timescale 1ns/1ps \
  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(5) > $(1)/sim.log 2>&1

# sim_random_start(SEED, MODULE): MODULE runs in two states from a random state drawn with SEED
sim_random_start = --two-state=random:$(1) --two-state-module $(2)
