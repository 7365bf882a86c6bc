# Change b: sticky buffer uncorrectable bit

# Find the existing nets by their registers and ports
# Synthesis names internal nets by number, and the numbers move with any change of the RTL, so every net that the
# change taps is found by its relation to named registers and ports, and each must be the same for every bit.
set status_bits {0 1 2 4 5 6}
set status_clear_strobe [eco_key_net [eco_agreed "IRQ_STATUS write strobe" [lmap bit $status_bits {
    eco_terms_with "u_config_regs.irq_status\[$bit\]" [eco_port_net "apb_pwdata\[$bit\]"] 3
}]]]
set mask_write [eco_key_net [eco_agreed "IRQ_MASK write enable" [lmap bit $status_bits {
    eco_terms_with "u_config_regs.irq_mask\[$bit\]" [eco_port_net "apb_pwdata\[$bit\]"] 2
}]]]

# Find the read selects of both registers
# Each status bit is read through an AND term with the select of IRQ_STATUS. Terms in the bit's own next-state
# logic and the interrupt terms, which pair it with its mask bit, are left out.
proc eco_read_select {register other} {
    set own [eco_cone [[[eco_register $register] findITerm D] getNet] 3]
    set partner [eco_key [eco_register_output $other]]
    set found {}
    foreach iterm [[eco_register_output $register] getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] in $own} continue
        foreach net [eco_and_partners $iterm] {
            if {[eco_key $net] ne $partner} { lappend found [eco_key $net] }
        }
    }
    return [lsort -unique $found]
}
set status_select [eco_key_net [eco_agreed "IRQ_STATUS read select" [lmap bit $status_bits {
    eco_read_select "u_config_regs.irq_status\[$bit\]" "u_config_regs.irq_mask\[$bit\]"
}]]]
set mask_select [eco_key_net [eco_agreed "IRQ_MASK read select" [lmap bit $status_bits {
    eco_read_select "u_config_regs.irq_mask\[$bit\]" "u_config_regs.irq_status\[$bit\]"
}]]]

# Find the load of the read data register
# Every bit of apb_prdata keeps its value through an AND term of its own output and the inverted load.
set read_holds {}
for {set bit 0} {$bit < 32} {incr bit} {
    set register "u_config_regs.apb_prdata\[$bit\]"
    lappend read_holds [eco_terms_with $register [eco_register_output $register] 2]
}
lassign [eco_agreed "apb_prdata hold" $read_holds] name inverted
set read_load [eco_key_net [list $name [expr {!$inverted}]]]
puts "eco: apb_prdata load is net [$read_load getName]"

# Find the event, the data bit, the read data and the interrupt
# The buffer's uncorrectable event is kind 3 of the event crossing, a pulse while the synchronized request is high
# and its acknowledge still low.
set request [eco_register_output {u_status_sync.kind[3].u_sync_request.data_out}]
set acknowledge [eco_register_output {u_status_sync.kind[3].ack}]
set write_bit [eco_port_net {apb_pwdata[3]}]
set read_flop [eco_register {u_config_regs.apb_prdata[3]}]
set read_next [[$read_flop findITerm D] getNet]
set interrupt [eco_unbuffered [eco_port_net irq]]
set interrupt_inputs [lmap gate [eco_cone $interrupt 3] { lmap iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    [$iterm getNet] getName
} }]
foreach bit $status_bits {
    if {[[eco_register_output "u_config_regs.irq_status\[$bit\]"] getName] ni [concat {*}$interrupt_inputs]} {
        error "eco: irq does not follow IRQ_STATUS bit $bit within three gates"
    }
}
puts "eco: buffer event on [$request getName] and [$acknowledge getName], irq on [$interrupt getName]"

# Take the reserved APB spares
set status_flop [eco_spare spare_reserved_apb_flop_0]
set mask_flop [eco_spare spare_reserved_apb_flop_1]
set clear_gate [eco_spare spare_reserved_apb_nand2_0]
set pulse_gate [eco_spare spare_reserved_apb_nor2_0]
set request_gate [eco_spare spare_reserved_apb_inv_0]
set status_gate [eco_spare spare_reserved_apb_a21o_0]
set mask_gate [eco_spare spare_reserved_apb_mux2_0]
set interrupt_gate [eco_spare spare_reserved_apb_a21o_1]
set select_gate [eco_spare spare_reserved_apb_a22o_0]
set read_gate [eco_spare spare_reserved_apb_a21o_2]
set status [[$status_flop findITerm Q] getNet]
set mask [[$mask_flop findITerm Q] getNet]

# Name the new bits as the patched RTL does
# A register goes by its output net too, so the equivalence checker pairs the spare flops by these names.
$status rename {u_config_regs.irq_status[3]}
$mask rename {u_config_regs.irq_mask[3]}

# Set the status bit on the pulse, clear it on a write of 1
# The pulse is the request seen in pclk while its acknowledge is still low, as the counter takes it.
eco_connect $request_gate A $request
set request_low [eco_output_net $request_gate eco_b_request_low]
eco_connect $pulse_gate A $acknowledge
eco_connect $pulse_gate B $request_low
set pulse [eco_output_net $pulse_gate eco_b_buffer_uncorrectable_pulse]
eco_connect $clear_gate A $status_clear_strobe
eco_connect $clear_gate B $write_bit
set keep [eco_output_net $clear_gate eco_b_status_keep]
eco_connect $status_gate A1 $status
eco_connect $status_gate A2 $keep
eco_connect $status_gate B1 $pulse
eco_connect $status_flop D [eco_output_net $status_gate eco_b_status_next]

# Load the mask bit on a write
eco_connect $mask_gate A0 $mask
eco_connect $mask_gate A1 $write_bit
eco_connect $mask_gate S $mask_write
eco_connect $mask_flop D [eco_output_net $mask_gate eco_b_mask_next]

# Join the interrupt
set interrupt_out [eco_output_net $interrupt_gate eco_b_irq]
eco_move_loads $interrupt $interrupt_out
eco_connect $interrupt_gate A1 $status
eco_connect $interrupt_gate A2 $mask
eco_connect $interrupt_gate B1 $interrupt

# Read both bits back on bit 3
# The read data register loads at the setup phase of a read, so the new bits join its next value only then.
eco_connect $select_gate A1 $status_select
eco_connect $select_gate A2 $status
eco_connect $select_gate B1 $mask_select
eco_connect $select_gate B2 $mask
set selected [eco_output_net $select_gate eco_b_read_bit]
eco_connect $read_gate A1 $read_load
eco_connect $read_gate A2 $selected
eco_connect $read_gate B1 $read_next
eco_connect $read_flop D [eco_output_net $read_gate eco_b_read_next]
