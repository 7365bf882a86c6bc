# Tool commands

# Synthesis, run from the repository root with its settings in the environment
SYNTHESIZE = gatesyn tools/synth.tcl

# Place and route: $(call place_and_route,SCRIPT,LOG)
place_and_route = laypnr -exit -no_init -no_splash -threads 4 -log $(2) $(1) > /dev/null

# Simulation: $(SIMULATE) -f FILES.f --top TOP --seed N
SIMULATE = poppy sim

# Equivalence: $(PROVE) JOB
PROVE = eqcheck --config
