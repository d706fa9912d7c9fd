source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/../flow/backend.tcl

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set output_dir [expr {[info exists ::env(OUTPUT_DIR)] ? $::env(OUTPUT_DIR) : "$::env(BUILD_ROOT)/b0_dry_run/$level"}]
set tag "b0-dry-run $design $mode"

# Every file of the run goes to its own folder. read_constraints logs into
# report_dir, which would otherwise be the level's build folder.
set report_dir $output_dir/$mode
file mkdir $report_dir
file delete $report_dir/counts.txt

proc stop {reason} {
    global tag
    puts "$tag: FAIL, $reason"
    exit 1
}

# INPUTS
if {$mode ni {func shift}} {
    stop "unknown mode $mode"
}
set sdc constraints/${design}_${mode}_b0.sdc
set spef $build_dir/final.spef
set inputs [list $build_dir/final.odb $spef $sdc]
foreach partition $partitions {
    lappend inputs [partition_view $partition lef] [partition_view $partition lib ss] [partition_view $partition lib ff]
}
foreach file $inputs {
    if {![file exists $file]} {
        stop "missing $file"
    }
}

# SESSION
# The routed database is read and never written back.
open_corners final
set ::clock_tree_built 1
set block [ord::get_db_block]

# The wires are taken out of the session's copy, so that repair_timing
# keeps the placement estimates set below. On a routed block it switches to
# the detailed-routing source and builds buffer trees from global routes,
# which this session does not have. The NACK partition's setup repair
# stopped so on net _06172_ (RSZ-0074). The extracted parasitics still time
# every unchanged net.
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
if {[design_is_routed]} {
    stop "the session's copy of the database still reads as routed"
}

# As in sign-off, the parasitics come before the constraints, so that
# at_mean_arrival picks its reference register on the extracted clock
# network, and again after them, for the SDC's set_load.
foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
}
read_constraints $sdc
foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
}
set_parasitics
apply_dont_use

# CENSUS
# Fill and decap (LEF class CORE SPACER), taps and end caps (CORE WELLTAP,
# ENDCAP) and any other master without a Liberty cell are physical only
# and left out of every count.
set physical_masters [dict create]
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set type [$master getType]
        if {[string match CORE_SPACER* $type] || [string match CORE_WELLTAP* $type] || [string match ENDCAP* $type]
            || ![llength [get_lib_cells -quiet */[$master getName]]]} {
            dict set physical_masters [$master getName] 1
        }
    }
}

proc census {} {
    global block physical_masters
    set masters [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $physical_masters $master]} {
            dict set masters [$inst getName] $master
        }
    }
    return $masters
}

proc changes {before after} {
    set added {}
    set removed {}
    set resized {}
    dict for {name master} $after {
        if {![dict exists $before $name]} {
            lappend added [list $name $master]
        } elseif {[dict get $before $name] ne $master} {
            lappend resized [list $name [dict get $before $name] $master]
        }
    }
    dict for {name master} $before {
        if {![dict exists $after $name]} {
            lappend removed [list $name $master]
        }
    }
    return [dict create added $added removed $removed resized $resized]
}

# Setup repair can swap the inputs of a cell. That adds, resizes or moves
# nothing and stays outside the budget, so such cells, with the same master
# on the same nets but other pins, are listed apart.
proc pin_nets {} {
    global block physical_masters
    set connections [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $physical_masters $master]} continue
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            lappend pins [list [[$iterm getMTerm] getName] [$net getName]]
        }
        dict set connections [$inst getName] [list $master [lsort -index 0 $pins]]
    }
    return $connections
}

proc pin_swaps {before after} {
    set swapped {}
    dict for {name connection} $before {
        if {![dict exists $after $name]} continue
        lassign $connection master pins
        lassign [dict get $after $name] new_master new_pins
        if {$new_master ne $master || $new_pins eq $pins} continue
        if {[lsort [lmap pin $pins {lindex $pin 1}]] eq [lsort [lmap pin $new_pins {lindex $pin 1}]]} {
            lappend swapped [list $name $master]
        }
    }
    return $swapped
}

# TIMING FIGURES
proc failing_endpoints {corner side} {
    set endpoints [dict create]
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0] {
        if {[get_property $path slack] < 0} {
            dict set endpoints [get_full_name [get_property $path endpoint]] 1
        }
    }
    return $endpoints
}

proc timing_figures {stage} {
    global report_dir
    set figures [dict create]
    set hold_failing [dict create]
    foreach corner {SS FF} {
        set scene [sta::find_scene $corner]
        dict set figures hold_wns_$corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        set endpoints [failing_endpoints $corner min]
        dict set figures hold_failing_$corner [dict size $endpoints]
        set hold_failing [dict merge $hold_failing $endpoints]
    }
    dict set figures hold_failing [dict size $hold_failing]
    dict set figures setup_wns_SS [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
    dict set figures setup_failing_SS [dict size [failing_endpoints SS max]]

    # The report's violators must add up to the timer's own count
    set report $report_dir/${stage}_transition.rpt
    report_check_types -max_slew -violators -digits 1 > $report
    set handle [open $report]
    set listed [regexp -all -line {\(VIOLATED\)\s*$} [read $handle]]
    close $handle
    set counted [sta::max_slew_violation_count]
    if {$listed != $counted} {
        stop "$report lists $listed transition violations, the timer counts $counted"
    }
    dict set figures transition_violations $counted

    report_checks -path_delay min -scenes FF -group_path_count 20 -endpoint_path_count 1 -digits 1 \
        > $report_dir/${stage}_hold_ff.rpt
    report_checks -path_delay max -scenes SS -group_path_count 20 -endpoint_path_count 1 -digits 1 \
        > $report_dir/${stage}_setup_ss.rpt
    return $figures
}

# CLOCK TREE CELLS
# The ECO keeps the tree, so every driver of a clock net must come through
# the repair unchanged.
set clock_cells [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set clock_cells [[$iterm getInst] getName] 1
        }
    }
}

# BEFORE
set original [census]
set original_pins [pin_nets]
set database_instances [llength [$block getInsts]]
set before [timing_figures before]

# REPAIR
# Nets that the repair creates or changes take placement estimates, while
# every other net keeps its extracted parasitics. estimate_parasitics would
# overwrite all of them, so only the source of the estimates is set.
# Hold is repaired to the B0 uncertainty of the SDC with no further margin.
# The transition limit does not depend on the mode, so only the functional
# run repairs it.
est::set_parasitics_src placement
set steps {}
set previous $original
if {$mode eq "func"} {
    repair_design
    set current [census]
    lappend steps repair_design [changes $previous $current]
    set previous $current
}
repair_timing -hold -max_buffer_percent 100
set current [census]
lappend steps "repair_timing -hold" [changes $previous $current]
set previous $current
repair_timing -setup
set current [census]
lappend steps "repair_timing -setup" [changes $previous $current]

# AFTER
set after [timing_figures after]
set total [changes $original $current]
set instances [dict size $original]
set added [llength [dict get $total added]]
set removed [llength [dict get $total removed]]
set resized [llength [dict get $total resized]]
set changed [expr {$added + $removed + $resized}]
set swapped [pin_swaps $original_pins [pin_nets]]
set hold_left [dict get $after hold_failing]
set setup_left [dict get $after setup_failing_SS]
set transitions_left [dict get $after transition_violations]

set touched_clock_cells 0
foreach entry [concat [dict get $total removed] [dict get $total resized]] {
    if {[dict exists $clock_cells [lindex $entry 0]]} {
        incr touched_clock_cells
    }
}

# CHANGE LIST
set handle [open $report_dir/changes.txt w]
foreach kind {added removed resized} {
    foreach entry [dict get $total $kind] {
        puts $handle "$kind [join $entry { }]"
    }
}
foreach entry $swapped {
    puts $handle "swapped [join $entry { }]"
}
close $handle

# REPORT
set handle [open $report_dir/b0_dry_run.rpt w]
puts $handle "B0 dry run of $design, $mode mode"
puts $handle ""
puts $handle "Database     $build_dir/final.odb (read only, never written)"
puts $handle "Parasitics   $spef (read for SS and FF)"
puts $handle "Constraints  $sdc"
puts $handle ""
puts $handle "The repair ran in the session alone, on a copy of the database without its"
puts $handle "wires, and without global routing, legalization or detailed routing. Nets"
puts $handle "that it created or changed took placement estimates, the other nets kept"
puts $handle "their extracted parasitics, and new cells stayed where the resizer put them."
puts $handle "The counts and the figures after repair are therefore estimates. The ECO"
puts $handle "itself legalizes and reroutes, which can move a few neighbours and change"
puts $handle "the wires of the nets that it touches."
if {$mode eq "shift"} {
    puts $handle ""
    puts $handle "In shift mode only hold and setup are repaired. Transitions are the same"
    puts $handle "in both modes and are repaired in the functional run."
}
puts $handle ""
puts $handle [format "%-30s %10s %10s" figure before after]
foreach {key label} {hold_wns_SS "hold WNS at SS (ps)" hold_failing_SS "failing hold endpoints at SS"
    hold_wns_FF "hold WNS at FF (ps)" hold_failing_FF "failing hold endpoints at FF"
    setup_wns_SS "setup WNS at SS (ps)" setup_failing_SS "failing setup endpoints at SS"
    transition_violations "transition violations"} {
    set values {}
    foreach figures [list $before $after] {
        set value [dict get $figures $key]
        lappend values [expr {[string is integer $value] ? $value : [format %.1f $value]}]
    }
    puts $handle [format "%-30s %10s %10s" $label {*}$values]
}
puts $handle ""
puts $handle [format "%-22s %8s %8s %8s" step added removed resized]
foreach {step step_changes} $steps {
    puts $handle [format "%-22s %8d %8d %8d" $step [llength [dict get $step_changes added]] \
        [llength [dict get $step_changes removed]] [llength [dict get $step_changes resized]]]
}
puts $handle [format "%-22s %8d %8d %8d" total $added $removed $resized]
puts $handle ""
puts $handle "Instances counted: $instances of $database_instances in the database before repair."
puts $handle "Left out: fill and decap (LEF class CORE SPACER), taps and end caps (CORE WELLTAP,"
puts $handle "ENDCAP) and any other master without a Liberty cell. Macros are counted."
puts $handle [format "Changed: %d instances, %.2f%% of the level." $changed [expr {100.0 * $changed / $instances}]]
puts $handle "Pins swapped, outside the budget: [llength $swapped] instances (changes.txt)."
puts $handle "Clock tree cells changed: $touched_clock_cells of [dict size $clock_cells]."
puts $handle "Violations left after repair are listed in after_transition.rpt, after_hold_ff.rpt"
puts $handle "and after_setup_ss.rpt."
close $handle

set handle [open $report_dir/counts.txt w]
puts $handle "instances $instances added $added removed $removed resized $resized hold_left $hold_left setup_left $setup_left transitions_left $transitions_left"
close $handle

# VERDICT
# The budget is judged over both modes by the make target, so this run
# fails only when it could not measure or touched the clock tree.
if {$touched_clock_cells} {
    stop "the repair changed $touched_clock_cells clock tree cells"
}
set line [format "%s: %d instances, %d added, %d removed, %d resized; after repair hold WNS %.1f ps at SS and %.1f ps at FF, setup WNS %.1f ps at SS" \
    $tag $instances $added $removed $resized [dict get $after hold_wns_SS] [dict get $after hold_wns_FF] \
    [dict get $after setup_wns_SS]]
append line ", [llength $swapped] with swapped pins"
if {$mode eq "func"} {
    append line ", $transitions_left transition violations"
}
puts $line
