# SRAM timing view for the flow

# Copy the SRAM Liberty without the 0.04 ns slew limit on its address and mask buses. No cell drives that fast,
# so the limit would stop slew repair at the slow corner, and the SDC holds those pins to a reachable limit.
lassign $argv source target
set in [open $source]
set text [read $in]
close $in

# Remove the bus limits and count them
set removed [regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*$\n} $text {} text]
puts "sram_view: removed $removed max_transition lines from [file tail $source]"
if {$removed != 3} {
    puts stderr "sram_view: expected 3 limits (addr0, wmask0, addr1), found $removed"
    exit 1
}

# Write the copy
file mkdir [file dirname $target]
set out [open $target w]
puts -nonewline $out $text
close $out
