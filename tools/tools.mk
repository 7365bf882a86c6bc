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

# Unit equivalence, one module with every other module of the design as a box
# $(call unit_netlist,TOP,LIBERTY,BOXES,OUTPUT,SOURCES) writes the netlist and its stages beside OUTPUT;
# $(call unit_reference,TOP,LIBERTY,BOXES,OUTPUT,SOURCES) writes the reference and its boxes.
# A box instance with parameters (the time interleaver's write scheduler) is written as a box of its own for each set
# of values on both sides, because the checker reads no parameters on an instance.
unit_netlist = gatesyn --top $(1) $(addprefix --lib ,$(2)) $(addprefix --blackbox ,$(3)) --boxes-by-parameters --registers keep \
	--same-polarity --threads 4 --stages $(dir $(4))stages -o $(4) $(5)
unit_reference = gatesyn ref --top $(1) $(addprefix --lib ,$(2)) --blackbox "$(3)" --boxes-by-parameters --threads 4 \
	--findings $(4).findings -o $(4) $(5)

# Job of one unit: $(call unit_job,TOP,CLOCKS,OUTPUT), with CLOCKS as the job lists them ('clk', 'pclk')
UNIT_EQUIV_JOB = tools/unit_equiv.yaml
unit_job = sed -e "/^verilog_design/s/@TOP@/$(1)/" -e "/^clock:/s/@CLOCKS@/$(2)/" $(UNIT_EQUIV_JOB) > $(3)

# Logic of one new unit for a functional ECO, mapped with the cells that the layout's cells may be swapped from
# $(call eco_netlist,TOP,LIBERTY,DONT_USE,SDC,OUTPUT,SOURCES)
eco_netlist = gatesyn --top $(1) $(addprefix --lib ,$(2)) $(foreach pattern,$(3),--dont-use '$(pattern)') --sdc $(4) \
	--registers keep --same-polarity --threads 4 -o $(5) $(6)
