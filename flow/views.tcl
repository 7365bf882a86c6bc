# Hand-off views of ofdm_ilv

source flow/setup.tcl
set ::clock_tree_built 1
load_stage final
set views $::env(VIEWS_DIR)
set kind $::env(VIEW_KIND)

# Timing model of one corner
# The model is written from the functional constraints without their driving cells, because write_timing_model
# counts an input's driver into every arc from that port and the chip adds its own.
if {$kind eq "model"} {
    lassign $corners corner cells rules
    read_spef -corner $corner $build/final.$corner.spef
    set in [open constraints/func.sdc]
    set lines [split [read $in] \n]
    close $in
    set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
    puts "views: [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines left out of constraints/func.sdc"
    set sdc $views/model_$cells.sdc
    set out [open $sdc w]
    puts $out [join $kept \n]
    close $out
    read_sdc $sdc
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    write_timing_model -library_name ofdm_ilv_$cells -cell_name ofdm_ilv $views/ofdm_ilv_$cells.lib
    puts "views: wrote $views/ofdm_ilv_$cells.lib at corner $corner only"
}

# Constraints of one mode
# The mode's constraints are read with the built trees and written out flat, so the port budgets carry the reference
# pins that the sign-off helpers chose.
if {$kind eq "sdc"} {
    set mode $::env(VIEW_MODE)
    foreach {corner cells rules} $corners {
        read_spef -corner $corner $build/final.$corner.spef
    }
    read_sdc constraints/$mode.sdc
    write_sdc -no_timestamp $views/ofdm_ilv_$mode.sdc
    puts "views: wrote $views/ofdm_ilv_$mode.sdc"
}

# Abstract
# Every layer that the block routes on is covered, so the chip routes over it on met5 alone.
if {$kind eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views/ofdm_ilv.lef
    puts "views: wrote $views/ofdm_ilv.lef"
}
