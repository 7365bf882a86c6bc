# Change b: sticky buffer uncorrectable bit

# Find the existing nets
# The internal nets keep their names from the synthesis netlist, which stepping A freezes. IRQ_STATUS writes use
# the write strobe of that register, and IRQ_MASK writes its write enable and its complement.
set status_clear_strobe [eco_net _05490_]
set mask_write [eco_net _05516_]
set status_select [eco_net _04677_]
set mask_select [eco_net _04669_]
set read_load [eco_net _04746_]
set request_low [eco_net _02966_]
set acknowledge [eco_output {u_status_sync.kind[3].ack$_DFF_PP0_} Q]
set write_bit [eco_port_net {apb_pwdata[3]}]
set read_flop [$block findInst {u_config_regs.apb_prdata[3]$_DFFE_PP0P_}]
if {$read_flop eq "NULL"} { error "eco: no flop behind apb_prdata\[3\]" }
set read_next [[$read_flop findITerm D] getNet]
set interrupt [eco_unbuffered [eco_port_net irq]]

# Take the reserved APB spares
set status_flop [eco_spare spare_reserved_apb_flop_0]
set mask_flop [eco_spare spare_reserved_apb_flop_1]
set clear_gate [eco_spare spare_reserved_apb_nand2_0]
set pulse_gate [eco_spare spare_reserved_apb_nor2_0]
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
