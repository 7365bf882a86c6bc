# Layout picture

set pdk $::env(PDK_ROOT)/sky130A
read_lef $::env(FLOW_TECH_LEF)
read_lef $::env(FLOW_CELL_LEF)
read_lef $pdk/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $::env(PICTURE_DEF)

# Leave out the supply straps and their pin shapes, which would hide the cells
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    }
}

# Draw the whole die
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]
save_image -width $width $::env(PICTURE_PNG)
