set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl
source $flow_dir/backend.tcl

set input_stage [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "detail_route"}]
set output_stage [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "eco"}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 10}]

# Extraction drops the router's patches from the database in memory, so
# each extraction runs in an OpenROAD session of its own.
proc extract_stage {stage spef} {
    global flow_dir
    set ::env(EXTRACT_STAGE) $stage
    set ::env(SPEF_FILE) $spef
    if {[catch {exec openroad -no_init -exit $flow_dir/extract.tcl >@ stdout 2>@ stderr} message]} {
        fail "extraction of $stage failed: $message"
    }
    if {![file exists $spef]} {
        fail "extraction of $stage wrote no $spef"
    }
}

proc read_routed_parasitics {spef} {
    foreach corner [sta::scenes] {
        read_spef -corner $corner $spef
    }
}

# EXTRACTED TIMING OF THE ROUTED DATABASE
extract_stage $input_stage $build_dir/${output_stage}_input.spef
open_corners $input_stage
set block [ord::get_db_block]
set ::clock_tree_built 1
# The sign-off command reads its extracted parasitics before the
# constraints, so at_mean_arrival picks the register nearest the mean on
# the extracted clock network, and the port budgets count from it. Read
# before the parasitics, as here by default, the constraints pick it on
# the routed network without wire parasitics. The top's stage reads the
# parasitics first (eco_parasitics_first in flow/eco_top.tcl); the
# partitions keep the order under which they were signed off. The
# parasitics are read again after the constraints, whose set_load would
# otherwise be timed wrongly.
if {[info exists eco_parasitics_first] && $eco_parasitics_first} {
    read_routed_parasitics $build_dir/${output_stage}_input.spef
}
read_flow_constraints
if {$level eq "top"} {
    source $flow_dir/top_timing.tcl
    apply_top_timing_settings
}
set_parasitics
apply_dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
read_routed_parasitics $build_dir/${output_stage}_input.spef
write_backend_reports ${output_stage}_before

# REPAIR
# Unchanged nets keep their extracted parasitics. Nets that repair creates
# or changes have none until the extraction after routing (EST-0027), which
# gives the stage's real figures. The clock network, macros and partitions
# are left as routed.
proc is_fill {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match FILLER* $master] || [string match DECAP* $master]}]
}

set before [dict create]
foreach inst [$block getInsts] {
    if {[is_fill $inst]} continue
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10

# LEGALIZE
# All fill is taken out, so that the new and resized cells find room near
# where repair put them, and the untouched cells are locked around the
# legalizer. A trial that cleared fill only in a window around each new
# cell failed legalization on buffers that repair had put over a macro.
set added {}
set resized {}
foreach inst [$block getInsts] {
    if {[is_fill $inst]} continue
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend added $inst
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend resized $inst
    }
}
set old_fill {}
foreach inst [$block getInsts] {
    if {![is_fill $inst]} continue
    lappend old_fill [list [$inst getName] [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# FILL
# Each fill cell goes back where it stood unless a new or resized cell now
# covers it, so that the router meets the same neighbours as before. Decap
# cells carry M1 shapes of their own: a trial that filled the rows afresh
# kept over a hundred M1 and M2 spacing violations at pins of unchanged
# cells. The legalizer's filler placement does not see cells created after
# it ran, so the sites left free are filled here with half-site filler
# cells of the flavour that stood there, which carry only the rails.
set site_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set row_ys [lsort -integer [dict keys $row_orient]]
set taken [dict create]
foreach inst [concat $added $resized] {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
proc span_free {taken row left right} {
    if {![dict exists $taken $row]} {
        return 1
    }
    foreach span [dict get $taken $row] {
        if {$right > [lindex $span 0] && $left < [lindex $span 1]} {
            return 0
        }
    }
    return 1
}
proc flavour {master_name} {
    regexp {_(L|R|SL)$} $master_name -> vt
    return $vt
}

set vacated {}
set not_restored 0
foreach record $old_fill {
    lassign $record name master x y orient
    set right [expr {$x + [$master getWidth]}]
    if {![span_free $taken $y $x $right]} {
        incr not_restored
        lappend vacated [list $x $y $right [flavour [$master getName]]]
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
set db [ord::get_db]
dict for {name record} $before {
    lassign $record master_name location
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master_name && [$inst getLocation] eq $location} continue
    lassign $location x y
    set right [expr {$x + [[$db findMaster $master_name] getWidth]}]
    lappend vacated [list $x $y $right [flavour $master_name]]
}

set occupied [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[dict exists $row_orient [$box yMin]] && [$box yMax] - [$box yMin] <= [to_dbu $row_height]} {
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
        continue
    }
    foreach y $row_ys {
        if {$y >= [$box yMin] && $y < [$box yMax]} {
            dict lappend occupied $y [list [$box xMin] [$box xMax]]
        }
    }
}
set gap_fill 0
foreach span $vacated {
    lassign $span left y right vt
    set orient [dict get $row_orient $y]
    set master [$db findMaster FILLERxp5_ASAP7_75t_$vt]
    for {set x $left} {$x < $right} {incr x $site_dbu} {
        if {![span_free $occupied $y $x [expr {$x + $site_dbu}]]} continue
        set inst [odb::dbInst_create $block $master FILL_${output_stage}_${input_stage}_$gap_fill]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict lappend occupied $y [list $x [expr {$x + $site_dbu}]]
        incr gap_fill
    }
}
global_connect
check_placement -verbose -report_file_name $report_dir/check_placement_${output_stage}.rpt

set moved {}
foreach inst [concat $added $resized] {
    if {[dict exists $before [$inst getName]] && [lindex [dict get $before [$inst getName]] 1] ne [$inst getLocation]} {
        lappend moved $inst
    }
}
set removed 0
dict for {name record} $before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}

# REROUTE
# The wires of every net on a new, resized or moved cell are taken out
# and routed again from the incremental global route's guides.
set rerouted [dict create]
foreach inst [concat $added $resized] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set rerouted [$net getName] $net
    }
}
dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $report_dir/${output_stage}_congestion.rpt
puts [format "ECO changes: %d added, %d resized (%d moved), %d removed, %d nets rerouted, %d of %d fill cells not restored, %d filler cells in the gaps" \
    [llength $added] [llength $resized] [llength $moved] $removed [dict size $rerouted] $not_restored [llength $old_fill] $gap_fill]

# The router can stop on a pin without an access point on a net that the
# ECO did not touch, next to a new cell (DRT-1231). Such a net's wires are
# taken out as well and the route is run again, at most three times.
proc eco_detailed_route {drc_report} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        if {![catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]} {
            return
        }
        if {![string match *DRT-1231* $message]} {
            fail "detailed routing after the ECO stopped: $message"
        }
        set freed 0
        foreach {match inst_name pin_name} [regexp -all -inline {for (\S+)/([^\s/(]+)} $message] {
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} continue
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set wire [[$iterm getNet] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr freed
            }
        }
        if {!$freed} {
            fail "detailed routing after the ECO stopped on a pin whose net could not be found: $message"
        }
        puts "ECO route attempt $attempt stopped on DRT-1231; $freed more nets are routed again"
    }
    fail "detailed routing after the ECO stopped three times on DRT-1231"
}

if {[dict size $rerouted]} {
    set_thread_count $route_threads
    set drc_report $report_dir/${output_stage}_drc.rpt
    eco_detailed_route $drc_report
    set handle [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    if {$violations} {
        fail "$violations routing violations remain after the ECO, see $drc_report"
    }
}
save_stage $output_stage

# EXTRACTED TIMING AFTER THE ECO
extract_stage $output_stage $build_dir/$output_stage.spef
read_routed_parasitics $build_dir/$output_stage.spef
# A level's stage may change cells of the same footprint here, which
# needs no new wiring and leaves the extracted parasitics as they are.
if {[info commands eco_after_extraction] ne "" && [eco_after_extraction]} {
    save_stage $output_stage
}
write_backend_reports $output_stage
set summary [open $report_dir/${output_stage}_summary.txt a]
puts $summary "eco_added [llength $added]"
puts $summary "eco_resized [llength $resized]"
puts $summary "eco_moved [llength $moved]"
puts $summary "eco_removed $removed"
puts $summary "eco_rerouted_nets [dict size $rerouted]"
close $summary
