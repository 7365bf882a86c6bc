# SRAM abstract with gate areas

# Copy the SRAM LEF with a gate area on every input pin. The kit's LEF has no antenna values, so without them the
# antenna check and repair see no gate behind a net into the macro. 0.06 um2 is taken for each pin.
lassign $argv source target
set gate_area 0.06
set in [open $source]
set text [read $in]
close $in

# Add the gate area after each input's direction
set added [regsub -all -line {^(\s*)DIRECTION INPUT ;$} $text "&\n\\1ANTENNAGATEAREA $gate_area ;" text]
puts "sram_lef: added ANTENNAGATEAREA $gate_area to $added input pins of [file tail $source]"
if {$added != 59} {
    puts stderr "sram_lef: expected 59 input pins, found $added"
    exit 1
}

# Write the copy
file mkdir [file dirname $target]
set out [open $target w]
puts -nonewline $out $text
close $out
