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
    set in [open $::constraints/func.sdc]
    set lines [split [read $in] \n]
    close $in
    set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
    puts "views: [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines left out of $::constraints/func.sdc"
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
    read_sdc $::constraints/$mode.sdc
    write_sdc -no_timestamp $views/ofdm_ilv_$mode.sdc
    puts "views: wrote $views/ofdm_ilv_$mode.sdc"
}

# Abstract
# Every layer that the block routes on is covered, so the chip routes over it on met5 alone.
if {$kind eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views/ofdm_ilv.lef
    puts "views: wrote $views/ofdm_ilv.lef"
}

# Netlist with supply pins
# Taps, fill and decaps stay in, since a chip-level LVS compares every cell that has supply pins.
if {$kind eq "power_netlist"} {
    write_verilog -include_pwr_gnd $views/ofdm_ilv_power.v
    puts "views: wrote $views/ofdm_ilv_power.v"
}

# Scan chains
# Each chain is traced in the routed database from its scan_in port, through the buffers that repair put on the scan
# paths, to the next scan data pin, and written in DEF's SCANCHAINS form. The trace must end on the chain's own
# scan_out port with the length that the stitching report gives, or no view is written.
proc scan_targets {net} {
    set targets {}
    set nets [list $net 0]
    while {[llength $nets]} {
        lassign $nets net inverted
        set nets [lrange $nets 2 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend targets [list port [$bterm getName] $inverted] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SCD"} {
                lappend targets [list flop $inst $inverted]
            } elseif {$pin eq "A" && [regexp {__(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*|inv|clkinv|clkinvlp|bufinv)_\d+$} $master -> kind]} {
                set flip [expr {[string match *inv $kind] ? !$inverted : $inverted}]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] $flip }
                }
            }
        }
    }
    return $targets
}

if {$kind eq "scan"} {
    set block [ord::get_db_block]
    set lengths {}
    set clocks {}
    set in [open $::env(VIEW_SCAN_REPORT)]
    foreach line [split [read $in] \n] {
        if {[lindex $line 0] eq "chain"} {
            dict set lengths [lindex $line 1] [lindex $line 5]
            dict set clocks [lindex $line 1] [lindex $line 3]
        }
    }
    close $in

    set out [open $views/ofdm_ilv_scan.def.part w]
    puts $out "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN ofdm_ilv ;"
    puts $out "SCANCHAINS [dict size $lengths] ;"
    foreach chain [lsort -integer [dict keys $lengths]] {
        set flops {}
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        while 1 {
            set targets [scan_targets $net]
            if {[llength $targets] != 1} { error "views: chain $chain has [llength $targets] scan loads after [llength $flops] flops" }
            lassign [lindex $targets 0] type target inverted
            if {$inverted} { error "views: chain $chain inverts ahead of $target" }
            if {$type eq "port"} break
            if {[llength $flops] > [dict get $lengths $chain]} { error "views: chain $chain runs past its length" }
            lappend flops [$target getName]
            set net [[$target findITerm Q] getNet]
            if {$net eq "NULL"} { error "views: chain $chain stops at [$target getName], whose Q is free" }
        }
        if {$target ne "scan_out\[$chain\]"} { error "views: chain $chain ends on $target" }
        if {[llength $flops] != [dict get $lengths $chain]} {
            error "views: chain $chain has [llength $flops] flops, the stitching report gives [dict get $lengths $chain]"
        }
        puts $out "  - chain_$chain\n    + START PIN scan_in\[$chain\]\n    + ORDERED"
        foreach flop $flops { puts $out "      $flop ( IN SCD ) ( OUT Q )" }
        puts $out "    + STOP PIN scan_out\[$chain\] ;"
        puts "views: chain $chain on [dict get $clocks $chain], [llength $flops] flops traced"
    }
    puts $out "END SCANCHAINS\nEND DESIGN"
    close $out
    file rename -force $views/ofdm_ilv_scan.def.part $views/ofdm_ilv_scan.def
    puts "views: wrote $views/ofdm_ilv_scan.def"
}
