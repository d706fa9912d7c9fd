# The top's ECO stage: the partitions' stage (flow/eco.tcl), with hold
# delay cells tried in each hold buffer's place, a flavour pass on the
# extracted database, and sign-off's budget reference.
#
# The route's retries on the router's stops on a pin without an access
# point (DRT-1231) are the partitions' stage's. The pins of the stops that
# the top's route met are listed here, so that their nets' wires are taken
# out before the first attempt: run top-r5's ECO stage stopped in its third
# routing iteration on the D pin of u_rx0.head[36], a register whose net
# the ECO had not touched.
set eco_known_stops {
    {u_rx0.head\[36\]$_DFFE_PP_} D
    {u_completion1.entry_data\[335\]$_DFF_P_} SI
}

# HOLD DELAY CELLS
# Hold repair puts one buffer on an endpoint and stops where the hold
# buffer that it would add next costs more setup than the path has. On
# tx_ready into the NACK partition it added one BUFx2 (11.4 ps at FF) and
# stopped at -0.3 ps of hold with +23.1 ps of setup at SS (run top-r6),
# although a slower cell in that buffer's place fits the window. After
# each hold repair, every endpoint still under the hold margin at FF is
# therefore taken in turn: each buffer on its worst hold path that this
# stage added, or that an earlier hold repair added (named hold*), is
# tried as each buffer and delay cell below. A cell that gives the margin
# in hold and in setup (at SS, over every path through the cell) wins,
# the one with the most setup first; else the cell that gives the larger
# of the two slacks' minimum, if that beats the present cell by 0.1 ps.
# The cell's nets keep their extracted parasitics until the stage routes
# and extracts again. SLVT cells slow down less from FF to SS than LVT
# and RVT ones (HB2xp67: 31.8 ps at SS for 17.8 ps at FF in SLVT, 38.9
# for 20.2 in LVT, from the kit's tables at 1 fF), so they give a window
# such as tx_ready's the most hold for its setup, and are tried too.
set eco_hold_cells {}
foreach vt {L R SL} {
    foreach name {BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
        lappend eco_hold_cells ${name}_ASAP7_75t_$vt
    }
}

proc eco_through_slack {pin delay corner} {
    set paths [find_timing_paths -through $pin -path_delay $delay -corner $corner]
    if {![llength $paths]} {
        return 1e9
    }
    return [get_property [lindex $paths 0] slack]
}

# The cells' output pins on the paths that find_timing_paths returns, in
# path order, read at once: the timer frees a query's paths at its next
# query, and a path read after that stopped a trial of this stage with an
# assertion in sta::Path::prevArc (run top-r8's B0 ECO database).
proc eco_path_output_pins {args} {
    set names {}
    foreach path [find_timing_paths {*}$args] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
            lappend names [get_full_name $pin]
        }
    }
    return $names
}

proc eco_swap_hold_cells {new_instances margin} {
    global eco_hold_cells
    set pins [eco_path_output_pins -path_delay min -corner FF -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $margin]
    set tried [dict create]
    foreach pin_name $pins {
        set pin [get_pins $pin_name]
        set inst_name [get_full_name [$pin instance]]
        if {[dict exists $tried $inst_name]} continue
        if {![dict exists $new_instances $inst_name] && ![string match hold* $inst_name]} continue
        set inst [get_cells $inst_name]
        set original [get_property $inst ref_name]
        if {$original ni $eco_hold_cells} continue
        dict set tried $inst_name 1
        set output [get_pins $inst_name/Y]
        set hold [eco_through_slack $output min FF]
        set setup [eco_through_slack $output max SS]
        set best $original
        set best_hold $hold
        set best_setup $setup
        set best_meets 0
        foreach cell $eco_hold_cells {
            if {$cell eq $original} continue
            replace_cell $inst [lindex [get_lib_cells $cell] 0]
            set try_hold [eco_through_slack $output min FF]
            set try_setup [eco_through_slack $output max SS]
            set meets [expr {$try_hold >= $margin && $try_setup >= $margin}]
            if {$meets} {
                set better [expr {!$best_meets || $try_setup > $best_setup}]
            } else {
                set better [expr {!$best_meets
                    && min($try_hold, $try_setup) > min($best_hold, $best_setup) + 0.1}]
            }
            if {$better} {
                set best $cell
                set best_hold $try_hold
                set best_setup $try_setup
                set best_meets $meets
            }
        }
        replace_cell $inst [lindex [get_lib_cells $best] 0]
        puts [format "ECO hold cell: %s %s -> %s, hold at FF %.2f -> %.2f ps, setup at SS %.2f -> %.2f ps" \
            $inst_name $original $best $hold $best_hold $setup $best_setup]
    }
}

rename repair_timing repair_timing_once
proc repair_timing {args} {
    if {"-hold" ni $args} {
        return [repair_timing_once {*}$args]
    }
    set before [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set before [$inst getName] 1
    }
    repair_timing_once {*}$args
    set new_instances [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $before [$inst getName]]} {
            dict set new_instances [$inst getName] 1
        }
    }
    set at [lsearch -exact $args -hold_margin]
    if {$at < 0} {
        fail "the ECO stage's hold repair names no -hold_margin"
    }
    set margin [lindex $args [expr {$at + 1}]]
    eco_swap_hold_cells $new_instances $margin
}

# THRESHOLD VOLTAGE ON THE EXTRACTED DATABASE
# The hold cells are chosen on placement estimates, and the route and
# extraction that follow move a tight window: in the clean build clean-r1
# tx_ready into the NACK partition went from +0.56 ps of setup at SS and
# +2.87 ps of hold at FF at the estimate to -2.6 ps of setup after the
# route. A cell of the same footprint in another threshold voltage needs
# no new wiring, so after the extraction every top-level cell on a path
# that still misses setup at SS, or holds with less than the target below
# at FF or SS, is tried in the kit's other flavours (LVT, RVT, SLVT) with
# the extracted parasitics. It keeps the flavour that gives the larger
# minimum of setup at SS and hold at FF or SS less the target (over every path
# through its output), if that beats the present one by 0.1 ps and does
# not turn met setup into a miss. Clock cells and the partitions are left
# alone.
# The hold target covers the step from the partitions' views to flat
# timing: on run top-r8's B0 database sign-off read +0.1 ps of hold on
# tx_ready into the NACK partition at FF and flat timing -2.4 ps: from the
# partition's pin, flat timing needs 123.7 ps of hold where the view's
# check arc gives 121.4 ps. On that database the stage itself read the
# path at +1.63 ps of setup at SS and -1.76 ps of hold at FF, and the only
# swap that added hold (port_buffer_6 from SLVT to LVT) took setup to -2.67 ps,
# which the rule against a new setup miss refuses.
# The pass stops on a path once it meets both targets: run top-r9's B0
# stage, which swapped every cell on a failing path whose swap gained
# 0.1 ps, took 14 buffers of the scan_in[7] path to SLVT and that path from
# -5.4 to +69.0 ps of setup. The setup target of 1 ps covers the step
# from this stage's reading to sign-off's.
set eco_extracted_hold_target 3.0
set eco_extracted_setup_target 1.0
proc eco_same_footprint {first second} {
    if {[$first getWidth] != [$second getWidth] || [$first getHeight] != [$second getHeight]} {
        return 0
    }
    foreach mterm [$first getMTerms] {
        set other [$second findMTerm [$mterm getName]]
        if {$other eq "NULL" || [$mterm getBBox] eq "" } {
            return 0
        }
        set a [$mterm getBBox]
        set b [$other getBBox]
        if {[list [$a xMin] [$a yMin] [$a xMax] [$a yMax]] ne [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]} {
            return 0
        }
    }
    return 1
}

proc eco_after_extraction {} {
    global eco_extracted_hold_target eco_extracted_setup_target
    set target $eco_extracted_hold_target
    set setup_target $eco_extracted_setup_target
    set db [ord::get_db]
    set block [ord::get_db_block]
    set pins [concat \
        [eco_path_output_pins -path_delay max -corner SS -group_path_count 100 -endpoint_path_count 1 -slack_max $setup_target] \
        [eco_path_output_pins -path_delay min -corner FF -group_path_count 100 -endpoint_path_count 1 -slack_max $target] \
        [eco_path_output_pins -path_delay min -corner SS -group_path_count 100 -endpoint_path_count 1 -slack_max $target]]
    puts "ECO flavour: [llength [lsort -unique $pins]] cell outputs on paths under $setup_target ps of setup at SS or $target ps of hold at FF or SS"
    set tried [dict create]
    set swapped 0
    foreach pin_name $pins {
        set pin [get_pins $pin_name]
        set inst_name [get_full_name [$pin instance]]
        if {[dict exists $tried $inst_name]} continue
        dict set tried $inst_name 1
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        set original [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $original -> base vt]} continue
        set out_net [[$inst findITerm [lindex [split [get_full_name $pin] /] end]] getNet]
        if {$out_net eq "NULL" || [$out_net getSigType] eq "CLOCK"} continue
        set setup [eco_through_slack $pin max SS]
        set hold [expr {min([eco_through_slack $pin min FF], [eco_through_slack $pin min SS])}]
        # A path that already meets both targets, as an earlier swap on
        # it may have made it, is left as it is.
        if {$setup >= $setup_target && $hold >= $target} continue
        set best $original
        set best_min [expr {min($setup, $hold - $target)}]
        set best_setup $setup
        set best_hold $hold
        foreach flavour {L R SL} {
            set cell $base$flavour
            if {$cell eq $original} continue
            set master [$db findMaster $cell]
            if {$master eq "NULL" || ![eco_same_footprint [$inst getMaster] $master]} continue
            replace_cell [get_cells $inst_name] [lindex [get_lib_cells $cell] 0]
            set try_setup [eco_through_slack $pin max SS]
            set try_hold [expr {min([eco_through_slack $pin min FF], [eco_through_slack $pin min SS])}]
            if {$setup >= 0 && $try_setup < 0} continue
            if {min($try_setup, $try_hold - $target) > $best_min + 0.1} {
                set best $cell
                set best_min [expr {min($try_setup, $try_hold - $target)}]
                set best_setup $try_setup
                set best_hold $try_hold
            }
        }
        replace_cell [get_cells $inst_name] [lindex [get_lib_cells $best] 0]
        if {$best ne $original} {
            incr swapped
        }
        puts [format "ECO flavour: %s %s -> %s, setup at SS %.2f -> %.2f ps, hold at FF or SS %.2f -> %.2f ps" \
            $inst_name $original $best $setup $best_setup $hold $best_hold]
    }
    puts "ECO flavour swaps on the extracted database: $swapped"
    set ::eco_flavour_swaps $swapped
    eco_signoff_view_reports
    return $swapped
}

# PORT BUDGETS' REFERENCE
# Sign-off picks the budgets' reference register in a session of each
# corner (flow/budget_reference.tcl tells why the stage's two-corner
# session picked another). Before the constraints are read, a session of
# each corner on the extracted input database writes the register that
# sign-off would pick there, and the stage names the SS one in
# budget_reference(CLOCK), which the top's constraints take, as flat
# timing does. Setup at SS is then timed against sign-off's reference. A
# session holds one reference for both corners, so where the FF session
# picks another register, the stage's hold at FF on port paths is off by
# the difference between the two registers' arrivals at FF; the stage
# writes both references to REPORT/STAGE_budget_reference.txt, and after
# its extraction a session of each corner, set up as sign-off's, writes
# the port paths of tx_ready (REPORT/STAGE_signoff_view_CORNER.rpt) for
# the record to set beside sign-off's.
proc eco_before_constraints {} {
    global flow_dir build_dir report_dir output_stage input_stage
    set references [dict create]
    foreach corner {SS FF} {
        set file $build_dir/${output_stage}_reference_[string tolower $corner].txt
        file delete $file
        set ::env(CORNER) $corner
        set ::env(EXTRACT_STAGE) $input_stage
        set ::env(SPEF_FILE) $build_dir/${output_stage}_input.spef
        set ::env(REFERENCE_FILE) $file
        if {[catch {exec openroad -no_init -exit $flow_dir/budget_reference.tcl >@ stdout 2>@ stderr} message]} {
            fail "the budget reference session at $corner failed: $message"
        }
        set handle [open $file]
        while {[gets $handle line] >= 0} {
            if {[llength $line] != 2} {
                fail "unparsed line in $file: $line"
            }
            dict set references $corner [lindex $line 0] [lindex $line 1]
        }
        close $handle
    }
    unset ::env(CORNER)
    set handle [open $report_dir/${output_stage}_budget_reference.txt w]
    dict for {clock pin} [dict get $references SS] {
        set ::budget_reference($clock) $pin
        set ff_pin [expr {[dict exists $references FF $clock] ? [dict get $references FF $clock] : "none"}]
        puts $handle "$clock SS $pin FF $ff_pin"
        puts "ECO budget reference of $clock: $pin (sign-off's pick at SS); at FF sign-off picks $ff_pin"
    }
    close $handle
}

# The port paths of tx_ready on the saved, extracted database, each corner
# in a session set up as sign-off's (flow/budget_reference.tcl).
proc eco_signoff_view_reports {} {
    global flow_dir build_dir report_dir output_stage
    save_stage $output_stage
    foreach corner {SS FF} {
        set ::env(CORNER) $corner
        set ::env(EXTRACT_STAGE) $output_stage
        set ::env(SPEF_FILE) $build_dir/$output_stage.spef
        set ::env(REFERENCE_FILE) $report_dir/${output_stage}_signoff_view_reference_[string tolower $corner].txt
        set ::env(PATH_REPORT) $report_dir/${output_stage}_signoff_view_[string tolower $corner].rpt
        set ::env(PATH_PORTS) tx_ready
        if {[catch {exec openroad -no_init -exit $flow_dir/budget_reference.tcl >@ stdout 2>@ stderr} message]} {
            fail "the sign-off view session at $corner failed: $message"
        }
    }
    unset ::env(CORNER) ::env(PATH_REPORT) ::env(PATH_PORTS)
}

# OVERLOADED CLOCK LEAVES
# The tree stage swaps a leaf driver for a BUFx24 where its clock pins
# read over 70 ps at SS on placement estimates, but a leaf of 100 of
# u_rx1's port registers read 90 ps at SS once extracted (clean build
# clean-r5), and sign-off found 84 ps at TT (limit 60) and those registers
# 58 ps after the port registers' mean (limit 55.6). Before repair, each
# leaf whose clock pins read over the limit at SS, extracted, is split
# into parts of about 40 ps each by its worst slew: the clock pins are
# ordered by their distance from the driver along the cluster's longer
# side, the nearest part stays, and each other part gets a driver on the
# same input net, at the part's centre for the legalizer. The leaf's old
# wire is taken out, since its pins have moved.
# Every part's driver, the kept one too, is a BUFx12 (1.2 fF at A, half a
# BUFx24's). With seven BUFx24 on one long net behind a repeater, their
# inputs read up to 126 ps at SS and 135 ps at FF in re-layout r6, over
# B0's 110 ps. The same split with BUFx12 read 89 and 92 ps on that
# database, its clock pins 28 ps at SS. B0 keeps this tree.
set eco_leaf_limit 70.0
set eco_leaf_part_slew 40.0
set eco_leaf_part_cell BUFx12_ASAP7_75t_L

proc eco_split_clock_leaves {} {
    global eco_leaf_limit eco_leaf_part_slew eco_leaf_part_cell report_dir output_stage
    set block [ord::get_db_block]
    set part_master [[ord::get_db] findMaster $eco_leaf_part_cell]
    if {$part_master eq "NULL"} {
        fail "clock leaf split: no master $eco_leaf_part_cell"
    }
    set leaves [dict create]
    set worst [dict create]
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $eco_leaf_limit} continue
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        dict set leaves [$net getName] $net
        if {![dict exists $worst [$net getName]] || $slew > [dict get $worst [$net getName]]} {
            dict set worst [$net getName] $slew
        }
    }
    set log [open $report_dir/${output_stage}_clock_leaf_splits.txt w]
    puts $log "# clock leaves with a clock pin over $eco_leaf_limit ps at SS, extracted, split before repair"
    set index 0
    dict for {name net} $leaves {
        set driver ""
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                lappend sinks $iterm
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] < 2} {
            fail "clock leaf $name: no buffer driver or fewer than two sinks"
        }
        lassign [$driver getLocation] driver_x driver_y
        set xs {}
        set ys {}
        foreach iterm $sinks {
            lassign [$iterm getAvgXY] - x y
            lappend xs $x
            lappend ys $y
        }
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set anchor [expr {$axis == 0 ? $driver_x : $driver_y}]
        set keyed {}
        foreach iterm $sinks x $xs y $ys {
            set along [expr {$axis == 0 ? $x : $y}]
            lappend keyed [list [expr {abs($along - $anchor)}] $iterm $x $y]
        }
        set keyed [lsort -real -index 0 $keyed]
        set before_slew [dict get $worst $name]
        set parts [expr {int(ceil($before_slew / $eco_leaf_part_slew))}]
        set size [expr {int(ceil(double([llength $keyed]) / $parts))}]
        set input_net [[$driver findITerm A] getNet]
        puts $log [format "%s: driver %s (%s), %d clock pins, worst %.1f ps at SS, split in %d along %s, drivers %s" \
            $name [$driver getName] [[$driver getMaster] getName] [llength $sinks] $before_slew $parts \
            [expr {$axis == 0 ? "x" : "y"}] $eco_leaf_part_cell]
        $driver swapMaster $part_master
        for {set part 1} {$part < $parts} {incr part} {
            set moved [lrange $keyed [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
            if {![llength $moved]} break
            set name_new eco_clock_split_$index
            set inst [odb::dbInst_create $block $part_master $name_new]
            set new_net [odb::dbNet_create $block ${name_new}_net]
            $new_net setSigType CLOCK
            [$inst findITerm A] connect $input_net
            [$inst findITerm Y] connect $new_net
            foreach supply {VDD VSS} {
                [$inst findITerm $supply] connect [$block findNet $supply]
            }
            set sum_x 0
            set sum_y 0
            foreach item $moved {
                lassign $item - iterm x y
                $iterm disconnect
                $iterm connect $new_net
                incr sum_x $x
                incr sum_y $y
            }
            set x [expr {$sum_x / [llength $moved]}]
            set y [expr {$sum_y / [llength $moved]}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            puts $log [format "  %s takes %d clock pins, at (%.3f, %.3f) um" \
                $name_new [llength $moved] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            incr index
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts $log "drivers added: $index"
    close $log
    puts "ECO clock leaves split over $eco_leaf_limit ps at SS: $index drivers added (see $report_dir/${output_stage}_clock_leaf_splits.txt)"
}

if {[info commands eco_before_repair] eq ""} {
    proc eco_before_repair {} {
        eco_split_clock_leaves
    }
}

source [file dirname [info script]]/eco.tcl
