# Change a: write-queue thresholds one entry lower

# Count the queue entries
# Each queue's occupancy is a thermometer with one register a bit, so the registers of bank 0 give the depth.
set scheduler u_time_interleaver.u_write_scheduler
set depth 0
while {[dict exists $registers "$scheduler.occupancy\[0\]\[$depth\]"]} { incr depth }
if {$depth < 4} { error "eco: $depth occupancy registers in bank 0, at least 4 expected" }
puts "eco: write queues of $depth entries"

# Move each threshold tap one occupancy bit down
# In stepping A the forced tap takes bit depth-1 and the near-full tap bit depth-2. Each tap is a kept buffer
# that every use of its threshold hangs on, so moving its input is the whole change. The tap keeps its dont_touch,
# which is lifted only while its pin moves.
foreach tap {forced near_full} bit [list [expr {$depth - 1}] [expr {$depth - 2}]] {
    for {set bank 0} {$bank < 8} {incr bank} {
        set cell [eco_instance "$scheduler.g_threshold\[$bank\].u_${tap}_tap.u_cell"]
        set now [eco_source_register [[$cell findITerm A] getNet]]
        set expected "$scheduler.occupancy\[$bank\]\[$bit\]"
        if {$now ne $expected} { error "eco: [$cell getName] is fed by '$now', not by $expected" }
        set lower "$scheduler.occupancy\[$bank\]\[[expr {$bit - 1}]\]"
        $cell setDoNotTouch 0
        eco_connect $cell A [eco_register_output $lower]
        $cell setDoNotTouch 1
        dict set rewired [$cell getName] 1
        puts "eco: $tap tap of bank $bank moved from $expected to $lower"
    }
}
