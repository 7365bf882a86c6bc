# Netlist copy with one pin tied

if {$argc != 5} {
    puts stderr "usage: tclsh tie_pin.tcl NETLIST COPY INSTANCE PIN 0|1"
    exit 2
}
lassign $argv netlist copy instance pin value
if {$value ni {0 1}} { puts stderr "tie_pin: value must be 0 or 1"; exit 2 }

# Find the instance by its escaped name
# The scan report escapes brackets for Tcl, and the netlist writes the name as one escaped identifier.
set instance [string map {\\[ [ \\] ]} $instance]
set in [open $netlist]
set text [read $in]
close $in
set start [string first " \\$instance " $text]
if {$start < 0} { puts stderr "tie_pin: no instance $instance in $netlist"; exit 1 }
if {[string first " \\$instance " $text [expr {$start + 1}]] >= 0} {
    puts stderr "tie_pin: instance $instance is named twice"
    exit 1
}
set end [string first ";" $text $start]

# Replace the pin's net with a constant
set body [string range $text $start $end]
set count [regsub -all "\\.$pin\\((\[^()\]|\\(\[^()\]*\\))*\\)" $body ".$pin\(1'b$value\)" tied]
if {$count != 1} { puts stderr "tie_pin: $instance has $count pins $pin"; exit 1 }
set out [open $copy w]
puts -nonewline $out [string replace $text $start $end $tied]
close $out
puts "tie_pin: $instance pin $pin tied to $value in $copy"
