# DERATED CHECK ARCS OF A PARTITION VIEW
# write_timing_model sets the constraints' derates aside while it times the
# block, so each input's setup and hold arc in the view counts the block's
# own data and clock paths without on-chip variation. The top applies its
# derates to the view's delay arcs but not to its check arcs, so every
# boundary input was timed at the top with 15 to 26 ps less margin than
# inside the block (NACK partition of run nack-r8 at SS: tx_ready's setup
# arc 8.2 ps, 30.1 ps with the derates).
#
# derate_check_arcs finds each input's worst setup and hold margin twice,
# as write_timing_model counts it (the worst path that the input starts:
# data delay, capturing clock latency and the check), once with the
# derates of the constraints and once without, and adds the difference,
# where positive, to the view's arc of that input edge. The margins without
# derates must equal the view's own arcs within 0.5 ps, so that the two
# are known to count the same paths; otherwise the stage fails. The
# session's derates are removed on the way, so this runs last.

# {port {rise|fall {max|min margin_ps}}} for every input but the clocks.
proc view_check_margins {} {
    set margins {}
    foreach port [all_inputs -no_clocks] {
        foreach edge {rise fall} {
            foreach side {max min} {
                set ends [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1]
                if {![llength $ends]} continue
                set end [lindex $ends 0]
                if {![$end is_check]} continue
                set start [get_property [lindex [get_property $end points] 0] arrival]
                set data [expr {[sta::time_sta_ui [$end data_arrival_time]] - $start}]
                set clock [sta::time_sta_ui [$end target_clk_delay]]
                set check [sta::time_sta_ui [$end margin]]
                set margin [expr {$side eq "max" ? $data - $clock + $check : $clock - $data + $check}]
                dict set margins [get_full_name $port] $edge $side $margin
            }
        }
    }
    return $margins
}

proc derate_check_arcs {lib_file report_file} {
    set derated [view_check_margins]
    unset_timing_derate
    set plain [view_check_margins]

    set handle [open $lib_file]
    set lines [split [read $handle] \n]
    close $handle

    set report [open $report_file w]
    puts $report [format "%-32s %-4s %-5s %9s %9s %9s %9s" input edge check view plain derated written]
    set pin ""
    set type ""
    set edge ""
    set out {}
    set written 0
    set raised 0
    set worst_gap 0.0
    set most 0.0
    set problems {}
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set type ""
        } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
        } elseif {[regexp {(rise|fall)_constraint} $line -> edge]} {
        } elseif {$type in {setup_rising hold_rising} && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head value tail]} {
            set side [expr {$type eq "setup_rising" ? "max" : "min"}]
            set check [expr {$side eq "max" ? "setup" : "hold"}]
            if {![dict exists $derated $pin $edge $side] || ![dict exists $plain $pin $edge $side]} {
                lappend problems "$pin $edge $check: the view has an arc and no path was found"
            } else {
                set plain_margin [dict get $plain $pin $edge $side]
                set derated_margin [dict get $derated $pin $edge $side]
                set gap [expr {abs($plain_margin - $value)}]
                set worst_gap [expr {max($worst_gap, $gap)}]
                if {$gap > 0.5} {
                    lappend problems [format "%s %s %s: view %.2f ps, found %.2f ps without derates" \
                        $pin $edge $check $value $plain_margin]
                }
                set added [expr {$derated_margin - $plain_margin}]
                set new $value
                if {$added > 0} {
                    set new [format %.5f [expr {$value + $added}]]
                    set line $head$new$tail
                    incr raised
                    set most [expr {max($most, $added)}]
                }
                puts $report [format "%-32s %-4s %-5s %9.2f %9.2f %9.2f %9.2f" \
                    $pin $edge $check $value $plain_margin $derated_margin $new]
                incr written
            }
        }
        lappend out $line
    }
    puts $report [format "arcs %d, raised %d, most added %.2f ps, largest gap between view and plain margin %.2f ps" \
        $written $raised $most $worst_gap]
    close $report
    if {!$written} {
        lappend problems "no setup or hold arc in $lib_file"
    }
    if {[llength $problems]} {
        fail "derated check arcs of $lib_file:\n[join [lrange $problems 0 19] \n]"
    }
    set handle [open $lib_file w]
    puts -nonewline $handle [join $out \n]
    close $handle
    puts [format "derated check arcs: %d arcs, %d raised, most by %.2f ps (%s)" $written $raised $most $report_file]
}
