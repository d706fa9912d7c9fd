# SESSION WITH CORNERS
# Setup is repaired at SS and hold at SS and FF, so the stages after
# placement load both corners.
proc open_corners {stage {corners {SS FF}}} {
    global tech_lef build_dir
    set_thread_count 4
    suppress_message STA 1212
    define_corners {*}$corners
    read_lef $tech_lef
    foreach lef [concat [stdcell_lefs] [macro_lefs]] {
        read_lef $lef
    }
    foreach corner $corners {
        foreach lib [concat [stdcell_libs $corner {L R SL}] [macro_libs $corner]] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $build_dir/$stage.odb
}

# The flow leaves the scan enable free, so that the shift paths get hold
# repair and the enable gets a buffer tree. Sign-off holds it by case
# analysis in each mode.
proc read_flow_constraints {} {
    global scan_enable_port
    read_constraints $::env(SDC_FILE)
    unset_case_analysis [get_ports $scan_enable_port]
    set_max_transition 110 [current_design]
}

# PORT REGISTER SKEW
# Registers on port paths against the mean clock arrival of all registers,
# at each corner. Sign-off allows 5% of the period or 30 ps, whichever is
# larger, and the port budgets assume 30 ps.
proc report_port_skew {path} {
    global scan_enable_port
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] ne $scan_enable_port} {
            lappend inputs $port
        }
    }
    set port_registers [dict create]
    set found [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
        [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
    foreach inst $found {
        dict set port_registers [get_full_name $inst] 1
    }

    set handle [open $path w]
    puts $handle [format "%-10s %-6s %9s %9s %9s %6s %6s  %s" clock corner mean_ps worst_ps window_ps over30 over worst_register]
    set worst_overall 0.0
    foreach clock [all_clocks] {
        lassign [::clock_arrival::measure [get_name $clock]] name pins means
        if {![dict size $means]} continue
        set window [expr {max(0.05 * [$clock period], 30e-12)}]
        dict for {corner mean} $means {
            set worst 0.0
            set worst_pin ""
            set over_30 0
            set over_window 0
            dict for {pin corners} $pins {
                if {![dict exists $port_registers [get_full_name [$pin instance]]]} continue
                set offset [expr {abs([dict get $corners $corner] - $mean)}]
                if {$offset > 30e-12} {
                    incr over_30
                }
                if {$offset > $window} {
                    incr over_window
                }
                if {$offset > $worst} {
                    set worst $offset
                    set worst_pin [get_full_name $pin]
                }
            }
            set worst_overall [expr {max($worst_overall, $worst)}]
            puts $handle [format "%-10s %-6s %9.1f %9.1f %9.1f %6d %6d  %s" $name $corner \
                [sta::time_sta_ui $mean] [sta::time_sta_ui $worst] [sta::time_sta_ui $window] \
                $over_30 $over_window $worst_pin]
        }
    }
    puts $handle "port_registers [dict size $port_registers]"
    close $handle
    puts [exec cat $path]
    return [sta::time_sta_ui $worst_overall]
}

# STAGE SUMMARY
# Slack at each corner, next to the figures of the common stage report.
proc write_backend_reports {stage} {
    global report_dir
    write_stage_reports $stage
    set summary [open $report_dir/${stage}_summary.txt a]
    foreach name [sta::scenes] {
        set scene [sta::find_scene $name]
        puts $summary [format "setup_wns_%s_ps %.1f" [string tolower $name] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
        puts $summary [format "hold_wns_%s_ps %.1f" [string tolower $name] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }

    # Hold buffers against the area of all cells that are not fill, decap
    # or taps
    set cell_area 0.0
    set hold_area 0.0
    set hold_count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        set cell_area [expr {$cell_area + $area}]
        if {[string match hold* [$inst getName]]} {
            set hold_area [expr {$hold_area + $area}]
            incr hold_count
        }
    }
    puts $summary [format "hold_buffers %d" $hold_count]
    puts $summary [format "hold_buffer_area_pct %.1f" [expr {100.0 * $hold_area / $cell_area}]]
    close $summary
    report_clock_skew -digits 1 > $report_dir/${stage}_clock_skew.rpt
    report_clock_latency -digits 1 >> $report_dir/${stage}_clock_skew.rpt
}
