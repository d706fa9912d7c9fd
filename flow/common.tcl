set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

# KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27

# CELL CHOICES
set flop_cell DFFHQNx1_ASAP7_75t_L
set scan_cell SDFHx1_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_R
set tie_low_cell {TIELOx1_ASAP7_75t_L L}
set tie_high_cell {TIEHIx1_ASAP7_75t_L H}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3*
    DFFL* DFFASR* DHL* DLL* *SRAM* TAPCELL* DECAP* FILLER*}

proc stdcell_libs {corner vt_tags} {
    global lib_dir
    set libs {}
    foreach vt $vt_tags {
        set name [dict get {L LVT R RVT SL SLVT} $vt]
        foreach group {AO INVBUF OA SIMPLE} {
            # The kit ships SIMPLE_RVT_FF twice; the older release matches the
            # other groups, and loading both redefines every cell.
            lappend libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${name}_${corner}_nldm_*.lib.gz]] 0]
        }
        lappend libs {*}[glob $lib_dir/asap7sc7p5t_SEQ_${name}_${corner}_nldm_*.lib]
    }
    return $libs
}

proc stdcell_lefs {} {
    global lef_dir
    return [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
        $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
        $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
}

source [file dirname [info script]]/config_$level.tcl

# Partition views live in the partition's own build folder.
proc partition_view {partition kind {corner ""}} {
    set folder $::env(BUILD_ROOT)/$partition/abstract
    if {$kind eq "lef"} {
        return $folder/$partition.lef
    }
    return $folder/${partition}_$corner.lib
}

proc macro_lefs {} {
    global lef_dir macro_masters partitions
    set lefs {}
    foreach master $macro_masters {
        lappend lefs $lef_dir/$master.lef
    }
    foreach partition $partitions {
        lappend lefs [partition_view $partition lef]
    }
    return $lefs
}

proc macro_libs {corner {with_partitions 1}} {
    global lib_dir macro_masters partitions
    set libs {}
    foreach master $macro_masters {
        lappend libs $lib_dir/$master.lib
    }
    if {!$with_partitions} {
        return $libs
    }
    foreach partition $partitions {
        lappend libs [partition_view $partition lib [string tolower $corner]]
    }
    return $libs
}

proc fail {message} {
    puts "FLOW ERROR: $message"
    exit 1
}

# OPENROAD SESSION
proc read_kit {{corner SS}} {
    global tech_lef
    suppress_message STA 1212
    read_lef $tech_lef
    foreach lef [concat [stdcell_lefs] [macro_lefs]] {
        read_lef $lef
    }
    foreach lib [concat [stdcell_libs $corner {L R SL}] [macro_libs $corner]] {
        read_liberty $lib
    }
}

proc open_stage {stage {corner SS}} {
    global build_dir
    set_thread_count 4
    read_kit $corner
    read_db $build_dir/$stage.odb
}

proc save_stage {stage} {
    global build_dir
    write_db $build_dir/$stage.odb
}

# Unmatched names only warn in OpenSTA, so the log of read_sdc is scanned
# and any such warning stops the flow.
proc read_constraints {sdc} {
    global report_dir
    set log $report_dir/read_sdc.log
    tee -file $log [list read_sdc $sdc]
    set handle [open $log]
    set text [read $handle]
    close $handle
    set unmatched [regexp -all -line -inline {^.*(?:not found|matched no|no matching).*$} $text]
    if {[llength $unmatched]} {
        fail "constraints match nothing in $sdc:\n[join $unmatched \n]"
    }
}

proc set_parasitics {} {
    global platform_dir
    source $platform_dir/setRC.tcl
}

proc apply_dont_use {} {
    global dont_use_cells
    foreach pattern $dont_use_cells {
        set cells [get_lib_cells -quiet */$pattern]
        if {[llength $cells]} {
            set_dont_use $cells
        }
    }
}

proc macro_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

proc find_macro {pattern} {
    set found {}
    foreach inst [macro_instances] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "expected one macro matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc to_dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value pitch} {
    return [expr {round(floor($value / $pitch + 1e-6) * $pitch * 1000) / 1000.0}]
}

# FLOORPLAN PROCEDURES
proc cell_area_summary {} {
    global flop_cell scan_cell
    set std_area 0.0
    set macro_area 0.0
    set flops 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set std_area [expr {$std_area + $area}]
        }
        if {[$master getName] eq $flop_cell} {
            incr flops
        }
    }
    set db [ord::get_db]
    set flop_master [$db findMaster $flop_cell]
    set scan_master [$db findMaster $scan_cell]
    set scan_growth [expr {$flops * [microns [expr {[$scan_master getWidth] - [$flop_master getWidth]}]] \
        * [microns [$flop_master getHeight]]}]
    return [dict create std $std_area macro $macro_area flops $flops scan $scan_growth]
}

# Core width and height for a utilization target, counting the scan flops
# that replace the plain ones and an estimate of the tap cells.
proc size_core {utilization aspect_ratio growth} {
    global site_width row_height tap_cell
    set areas [cell_area_summary]
    set tap_master [[ord::get_db] findMaster $tap_cell]
    set tap_area [expr {[microns [$tap_master getWidth]] * $row_height}]
    set fixed [expr {[dict get $areas std] * $growth + [dict get $areas scan] + [dict get $areas macro]}]
    set taps 0.0
    for {set pass 0} {$pass < 3} {incr pass} {
        set core_area [expr {($fixed + $taps) / $utilization}]
        set width [expr {sqrt($core_area / $aspect_ratio)}]
        set height [expr {$width * $aspect_ratio}]
        set rows [expr {$height / $row_height}]
        set taps [expr {$rows * (2 + $width / 50.0) * $tap_area}]
    }
    set width [expr {round($width / $site_width) * $site_width}]
    set height [expr {round($height / $row_height) * $row_height}]
    puts [format "Core sizing: std %.1f um2 (x%.2f), scan %.1f um2, macros %.1f um2, taps %.1f um2, core %.2f x %.2f um" \
        [dict get $areas std] $growth [dict get $areas scan] [dict get $areas macro] $taps $width $height]
    return [list $width $height]
}

proc make_outline {core_width core_height} {
    global core_margin site platform_dir min_signal_layer max_signal_layer
    set die_width [expr {$core_width + 2 * $core_margin}]
    set die_height [expr {$core_height + 2 * $core_margin}]
    initialize_floorplan -site $site \
        -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
    source $platform_dir/openRoad/make_tracks.tcl
    set tech [[ord::get_db] getTech]
    set block [ord::get_db_block]
    $block setMinRoutingLayer [[$tech findLayer $min_signal_layer] getRoutingLevel]
    $block setMaxRoutingLayer [[$tech findLayer $max_signal_layer] getRoutingLevel]
}

proc box_microns {box} {
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc core_box {} {
    return [box_microns [[ord::get_db_block] getCoreArea]]
}

proc box_of {inst} {
    return [box_microns [$inst getBBox]]
}

# Macro pins sit on the 48 nm M4 and M5 track pitch from the macro origin,
# so the origin goes on that pitch in y. In x it goes on the site grid of
# the core, on a given pitch, or exactly where asked (x_grid 0).
proc place_on_grid {inst x y orientation {x_grid site}} {
    global site_width
    lassign [core_box] core_x
    if {$x_grid eq "site"} {
        set x [expr {$core_x + [snap [expr {$x - $core_x}] $site_width]}]
    } elseif {$x_grid > 0} {
        set x [snap $x $x_grid]
    }
    set y [snap $y 0.048]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc add_macro_halos {halo} {
    foreach inst [macro_instances] {
        set margin [to_dbu $halo]
        odb::dbBox_create $inst $margin $margin $margin $margin
    }
}

proc insert_taps {halo} {
    global tap_cell
    tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
        -halo_width_x $halo -halo_width_y $halo
}

proc track_set {layer_name direction} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set tracks [dict create]
    if {$grid eq "NULL"} {
        return $tracks
    }
    set coordinates [expr {$direction eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
    foreach coordinate $coordinates {
        dict set tracks $coordinate 1
    }
    return $tracks
}

# Macros must lie inside the core, apart from each other, with every signal
# pin centred on a routing track of its layer.
proc check_macros {} {
    set core [[ord::get_db_block] getCoreArea]
    set errors {}
    set placed {}
    set track_cache [dict create]
    foreach inst [macro_instances] {
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isPlaced]} {
            lappend errors "$name is not placed"
            continue
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend errors "$name lies outside the core"
        }
        foreach other $placed {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend errors "$name overlaps [$other getName]"
            }
        }
        set off_track 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
            set layer [$shape getTechLayer]
            set layer_name [$layer getName]
            set direction [$layer getDirection]
            if {![dict exists $track_cache $layer_name]} {
                dict set track_cache $layer_name [track_set $layer_name $direction]
            }
            set pin_box [$iterm getBBox]
            if {$direction eq "HORIZONTAL"} {
                set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            } else {
                set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            }
            if {![dict exists [dict get $track_cache $layer_name] $centre]} {
                incr off_track
            }
        }
        if {$off_track} {
            lappend errors "$name has $off_track pin shapes off the routing tracks"
        }
        lappend placed $inst
    }
    if {[llength $errors]} {
        fail "illegal macro placement:\n[join $errors \n]"
    }
    puts "Macro check: [llength $placed] macros legal"
}

# Every endpoint must have a required time and every register a clock.
proc check_constrained {} {
    global report_dir
    set report $report_dir/check_setup.rpt
    check_setup -verbose -unconstrained_endpoints -no_clock -loops > $report
    set handle [open $report]
    set text [string trim [read $handle]]
    close $handle
    if {$text ne ""} {
        fail "check_setup found unconstrained or unclocked logic, see $report:\n[join [lrange [split $text \n] 0 20] \n]"
    }
    puts "Constraint check: no unconstrained endpoint, no unclocked register, no loop"
}

# Cells that repair adds after the grid need their supplies joined too.
proc check_supply_pins {} {
    global_connect
    set unconnected {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $unconnected]} {
        fail "[llength $unconnected] supply pins are unconnected, first [lrange $unconnected 0 9]"
    }
    puts "Supply check: every supply pin connected"
}

# REPORTS
proc vt_counts {} {
    set counts [dict create L 0 R 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
            dict incr counts $vt
        }
    }
    return $counts
}

proc placed_utilization {} {
    set used 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    set core [[ord::get_db_block] getCoreArea]
    return [expr {$used / (double([$core dx]) * [$core dy])}]
}

proc std_cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    return $area
}

proc write_stage_reports {stage} {
    global report_dir
    set timing $report_dir/${stage}_timing.rpt
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $timing
    report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $timing
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.rpt

    set counts [vt_counts]
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    set slvt_share [expr {100.0 * [dict get $counts SL] / $cells}]
    set summary [open $report_dir/${stage}_summary.txt w]
    puts $summary [format "stage %s" $stage]
    puts $summary [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    puts $summary [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    puts $summary [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    puts $summary [format "std_cells %d" $cells]
    puts $summary [format "cells_lvt %d" [dict get $counts L]]
    puts $summary [format "cells_rvt %d" [dict get $counts R]]
    puts $summary [format "cells_slvt %d" [dict get $counts SL]]
    puts $summary [format "slvt_share_pct %.1f" $slvt_share]
    puts $summary [format "std_cell_area_um2 %.1f" [std_cell_area]]
    lassign [core_box] left bottom right top
    puts $summary [format "core_area_um2 %.1f" [expr {($right - $left) * ($top - $bottom)}]]
    puts $summary [format "utilization_pct %.2f" [expr {100 * [placed_utilization]}]]
    close $summary
    puts "[string toupper $stage] SUMMARY"
    puts [exec cat $report_dir/${stage}_summary.txt]
    if {$slvt_share > 32.0} {
        fail [format "SLVT cells are %.1f%% of all cells, over 32%%" $slvt_share]
    }
}

# The GUI renders offscreen, so the picture needs no display.
proc write_layout_image {path} {
    if {![info exists ::env(QT_QPA_PLATFORM)]} {
        fail "write_layout_image needs QT_QPA_PLATFORM=offscreen"
    }
    save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $path
}
