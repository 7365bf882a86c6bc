# Tool commands

# Synthesis, run from the repository root with its settings in the environment
SYNTHESIZE = gatesyn tools/synth.tcl

# Place and route: $(call place_and_route,SCRIPT,LOG)
place_and_route = laypnr -exit -no_init -no_splash -threads 4 -log $(2) $(1) > /dev/null

# Simulation: $(SIMULATE) -f FILES.f --top TOP --seed N
SIMULATE = poppy sim

# Equivalence: $(PROVE) JOB
PROVE = eqcheck --config

# Equivalence reference: $(call write_reference,TOP,LIBERTY,PORTS_LEFT_OUT,OUTPUT,SOURCES)
write_reference = gatesyn ref --top $(1) $(addprefix --lib ,$(2)) $(addprefix --remove-port ,$(3)) --threads 4 \
	--findings $(4).findings -o $(4) $(5)

# Equivalence job and its run: $(call prove,FOLDER,LOG)
# The checker refuses paths through links, so it runs in the folder's real path, with its inputs in in/.
EQUIV_JOB = tools/equiv.yaml
prove = (cd "$$(readlink -f $(1))" && $(PROVE) job.yaml > $(2) 2>&1)

# Detailed route of a metal-only change: antennas are cured with metal bridges, never with new diode cells
export ECO_ROUTE_OPTIONS := -bridge_antennas
