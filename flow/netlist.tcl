# Netlist of a stage

source flow/setup.tcl
load_stage $::env(NETLIST_STAGE)
set block [ord::get_db_block]

# Take out ports that the reference lacks
# The database is not saved again, so the ports stay in the layout.
set dropped 0
if {[info exists ::env(NETLIST_DROP_PORTS)]} {
    foreach bterm [$block getBTerms] {
        foreach pattern $::env(NETLIST_DROP_PORTS) {
            if {[string match $pattern [$bterm getName]]} {
                odb::dbBTerm_destroy $bterm
                incr dropped
                break
            }
        }
    }
}
puts "netlist: $dropped ports left out"

# Write the logic without taps and fill
write_verilog -remove_cells [concat $tap_cell $fill_cells] $::env(NETLIST_FILE)
