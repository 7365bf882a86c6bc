# Stand-alone constraints of stepping F's new units

# Core side, at the core clock
if {[llength [get_ports -quiet clk]]} {
    create_clock -name clk -period 12.207 [get_ports clk]
    set_input_delay -clock clk 1.0 [get_ports event_in]
}

# APB side
# The bus inputs keep the block's budget of 10 ns, the two register outputs arrive as a flop's would, and the read
# terms leave 2 ns for the gates on the APB registers' data pins. The held count crosses from the core and keeps the
# crossing bound of the block's constraints.
if {[llength [get_ports -quiet pclk]]} {
    create_clock -name pclk -period 20.0 [get_ports pclk]
    set_input_delay -clock pclk 10.0 [get_ports {apb_psel apb_penable apb_paddr*}]
    set_input_delay -clock pclk 1.0 [get_ports {apb_pready write_allowed}]
    set_output_delay -clock pclk 2.0 [get_ports {listed read_value*}]
    set_max_delay 5.0 -from [get_ports *_held*]
}

set_clock_uncertainty 0.37 [all_clocks]
set_max_transition 1.5 [current_design]
