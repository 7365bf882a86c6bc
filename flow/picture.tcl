# Layout picture

set pdk $::env(PDK_ROOT)/sky130A
read_lef $pdk/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $pdk/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $pdk/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $::env(PICTURE_DEF)

# Leave out the supply straps, which would hide the cells
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} { foreach wire [$net getSWires] { odb::dbSWire_destroy $wire } }
}

# Draw the whole die
save_image -width 1200 $::env(PICTURE_PNG)
