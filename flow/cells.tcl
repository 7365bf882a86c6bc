# Cell choices

# Cells that no step may use
set dont_use_cells {
    sky130_fd_sc_hd__probe_p_*
    sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
}
# Probe cells carry metal on every layer, and the lpflow cells need a second supply or isolation, which the block
# does not have.

# Cells that synthesis leaves to later steps
set synthesis_only_dont_use {
    sky130_fd_sc_hd__dlygate*
    sky130_fd_sc_hd__dlymetal*
    sky130_fd_sc_hd__clkdlybuf*
    sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__edf*
}
# Delay cells are for hold repair only. Scan flops come from the scan swap alone, so that every scan pin is free for
# the chains. Enable flops are left out because their scan twins cost twice the delay of a plain scan flop.

# Scan twins
set scan_twins {
    sky130_fd_sc_hd__dfrtp_1 sky130_fd_sc_hd__sdfrtp_1
    sky130_fd_sc_hd__dfrtp_2 sky130_fd_sc_hd__sdfrtp_2
    sky130_fd_sc_hd__dfrtp_4 sky130_fd_sc_hd__sdfrtp_4
    sky130_fd_sc_hd__dfstp_1 sky130_fd_sc_hd__sdfstp_1
    sky130_fd_sc_hd__dfstp_2 sky130_fd_sc_hd__sdfstp_2
    sky130_fd_sc_hd__dfstp_4 sky130_fd_sc_hd__sdfstp_4
    sky130_fd_sc_hd__dfxtp_1 sky130_fd_sc_hd__sdfxtp_1
    sky130_fd_sc_hd__dfxtp_2 sky130_fd_sc_hd__sdfxtp_2
    sky130_fd_sc_hd__dfxtp_4 sky130_fd_sc_hd__sdfxtp_4
    sky130_fd_sc_hd__dfrbp_1 sky130_fd_sc_hd__sdfrbp_1
    sky130_fd_sc_hd__dfrbp_2 sky130_fd_sc_hd__sdfrbp_2
    sky130_fd_sc_hd__dfsbp_1 sky130_fd_sc_hd__sdfsbp_1
    sky130_fd_sc_hd__dfsbp_2 sky130_fd_sc_hd__sdfsbp_2
    sky130_fd_sc_hd__dfxbp_1 sky130_fd_sc_hd__sdfxbp_1
    sky130_fd_sc_hd__dfxbp_2 sky130_fd_sc_hd__sdfxbp_2
    sky130_fd_sc_hd__dfrtn_1 sky130_fd_sc_hd__sdfrtn_1
    sky130_fd_sc_hd__dfbbn_1 sky130_fd_sc_hd__sdfbbn_1
    sky130_fd_sc_hd__dfbbn_2 sky130_fd_sc_hd__sdfbbn_2
    sky130_fd_sc_hd__dfbbp_1 sky130_fd_sc_hd__sdfbbp_1
}

# Cells that keep a free site beside them
# The kit's npc.2 rule breaks where two abutting cells leave a notch under 0.27 um in their NPC shapes. The tie cell
# does so beside o21ai_0, and3_1, a21boi and a2111oi_0, and eight cells do so against the left edge of and2_0.
set padded_cells {
    sky130_fd_sc_hd__conb_1 {1 1}
    sky130_fd_sc_hd__and2_0 {1 0}
}

# Physical cells
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell sky130_fd_sc_hd__conb_1
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
