# Branches that no port stimulus in operation reaches
[[coverage.exclude]]
module = "config_apply"
text = ["default: begin"]
reason = "the state register takes only the six codes of its type, so no input leads to the state case's default; the merge registers' clock runs only in the four merge states, so their case's default runs only while scan_en holds the clock gates open"

[[coverage.exclude]]
module = "config_regs"
text = ["default: begin"]
reason = "the apply state register takes only the five codes of its type, so no input leads to the apply case's default"

[[coverage.exclude]]
module = "config_regs"
text = ["else if (count != 16'hFFFF)"]
reason = "saturation needs 65,535 events of one kind, which the unit testbench tests/unit/config_tb.sv drives, reading 0xFFFF after 50 more"

[[coverage.exclude]]
module = "reset_sync"
text = ["scan_mode ? reset_in_n : held_n"]
reason = "the reset bypass runs only with scan_mode high, which the bench holds low as the interface requires in operation; the scan shift check runs the netlist in scan mode through every chain"
