set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
source [file dirname [info script]]/../flow/common.tcl
open_stage $stage

set block [ord::get_db_block]
set failures {}
set passes 0

proc expect {condition message} {
    global failures passes
    if {$condition} {
        incr passes
    } else {
        lappend failures $message
    }
}

proc near {a b {tolerance 0.5}} {
    return [expr {abs($a - $b) <= $tolerance}]
}

proc instance {pattern} {
    foreach inst [macro_instances] {
        if {[string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    return ""
}

lassign [core_box] core_left core_bottom core_right core_top
set die [$block getDieArea]
set die_left [microns [$die xMin]]
set die_bottom [microns [$die yMin]]
set die_right [microns [$die xMax]]
set die_top [microns [$die yMax]]

# TARGETS
set targets {
    slice {utilization 52.0 max_layer M6 supply_layer M6}
    nack  {utilization 54.0 max_layer M6 supply_layer M6}
    top   {utilization {}   max_layer M7 supply_layer M9}
}
set target [dict get $targets $level]

# UTILIZATION
set utilization_pct [expr {100 * [placed_utilization]}]
if {[dict get $target utilization] ne ""} {
    expect [near $utilization_pct [dict get $target utilization] 1.0] \
        [format "utilization %.2f%%, target %.0f%% within one point" $utilization_pct [dict get $target utilization]]
}
puts [format "utilization %.2f%%" $utilization_pct]

# KEEP-OUTS
# A macro needs a halo, and no row may reach into it.
set rows [$block getRows]
foreach inst [macro_instances] {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        expect 0 "[$inst getName] has no halo"
        continue
    }
    expect [expr {[$halo xMin] > 0 && [$halo yMin] > 0 && [$halo xMax] > 0 && [$halo yMax] > 0}] \
        "[$inst getName] has an empty halo side"
    set keepout [$inst getBBox]
    set left [expr {[$keepout xMin] - [$halo xMin]}]
    set bottom [expr {[$keepout yMin] - [$halo yMin]}]
    set right [expr {[$keepout xMax] + [$halo xMax]}]
    set top [expr {[$keepout yMax] + [$halo yMax]}]
    set intruding 0
    foreach row $rows {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $right && $left < [$row_box xMax] && [$row_box yMin] < $top && $bottom < [$row_box yMax]} {
            incr intruding
        }
    }
    expect [expr {$intruding == 0}] "$intruding rows reach into the keep-out of [$inst getName]"
}

# PIN SIDES
proc pin_side {bterm} {
    global die_left die_bottom die_right die_top
    set bbox [$bterm getBBox]
    if {[near [microns [$bbox yMin]] $die_bottom 0.01]} { return south }
    if {[near [microns [$bbox yMax]] $die_top 0.01]} { return north }
    if {[near [microns [$bbox xMin]] $die_left 0.01]} { return west }
    if {[near [microns [$bbox xMax]] $die_right 0.01]} { return east }
    return inside
}

# Each rule is a pattern, a side and an optional span along that side.
proc side_rules {} {
    global level
    switch $level {
        slice {
            return {{* south {}}}
        }
        nack {
            return {{ev_* west {}} {tx_* east {}} {scan_in* south {}} {scan_out* south {}} {* west {}}}
        }
        top {
            lassign [box_of [instance u_slice_0]] slice_left
            lassign [box_of [instance u_slice_2]] - - south_gap_left
            lassign [box_of [instance u_slice_3]] south_gap_right
            lassign [box_of [instance u_nack]] nack_left - nack_right
            set nack_span [list $nack_left $nack_right]
            return [list {rx* west {}} [list vd* north [list 0 $slice_left]] \
                [list clk_core south [list $south_gap_left $south_gap_right]] \
                {tx_* east {}} [list {scan_in\[[89]\]} south $nack_span] \
                [list {scan_out\[[89]\]} south $nack_span] [list * south [list 0 $slice_left]]]
        }
    }
}

set rules [side_rules]
set side_errors 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    foreach rule $rules {
        lassign $rule pattern side span
        if {[string match $pattern $name]} break
    }
    set actual [pin_side $bterm]
    set bbox [$bterm getBBox]
    set along [expr {$side in {south north} ? [microns [$bbox xCenter]] : [microns [$bbox yCenter]]}]
    if {$actual ne $side} {
        incr side_errors
        if {$side_errors <= 10} {
            lappend failures "pin $name is on the $actual side, expected $side"
        }
    } elseif {[llength $span] == 2 && ($along < [lindex $span 0] || $along > [lindex $span 1])} {
        incr side_errors
        if {$side_errors <= 10} {
            lappend failures [format "pin %s at %.2f um lies outside %.2f to %.2f um on the %s side" \
                $name $along {*}$span $side]
        }
    }
}
expect [expr {$side_errors == 0}] "$side_errors pins on the wrong side"

# MACRO PLACEMENT
proc expect_macro {pattern orientation} {
    set inst [instance $pattern]
    if {$inst eq ""} {
        expect 0 "no instance matches $pattern"
        return {0 0 0 0}
    }
    expect [expr {[$inst getOrient] eq $orientation}] "$pattern is [$inst getOrient], expected $orientation"
    return [box_of $inst]
}

switch $level {
    slice {
        set bank0 [expect_macro u_interval_bank0.* MY]
        set bank1 [expect_macro u_interval_bank1.* R0]
        set timer0 [expect_macro u_timer_bank0.* R0]
        set timer1 [expect_macro u_timer_bank1.* MY]
        expect [expr {[near [lindex $bank0 0] $core_left] && [near [lindex $bank0 3] $core_top]}] \
            "interval bank 0 is not in the north-west corner"
        expect [expr {[near [lindex $bank1 2] $core_right] && [near [lindex $bank1 3] $core_top]}] \
            "interval bank 1 is not in the north-east corner"
        expect [expr {[near [lindex $timer0 2] [lindex $timer1 0] 0.01]
            && [near [lindex $timer0 3] $core_top] && [near [lindex $timer1 3] $core_top]}] \
            "the timer banks are not back to back on the north edge"
        expect [near [lindex $timer0 2] [expr {($core_left + $core_right) / 2}] 1.0] \
            "the timer banks are not at the north centre"
    }
    nack {
        set pacing0 [expect_macro u_pacing_bank0.* MY]
        set pacing1 [expect_macro u_pacing_bank1.* MY]
        set queue [expect_macro u_descriptor_queue.* R0]
        expect [expr {[near [lindex $pacing0 0] $core_left] && [near [lindex $pacing1 0] $core_left]}] \
            "the pacing banks are not on the west edge"
        set stack_bottom [expr {min([lindex $pacing0 1], [lindex $pacing1 1])}]
        set stack_top [expr {max([lindex $pacing0 3], [lindex $pacing1 3])}]
        set middle [expr {($core_bottom + $core_top) / 2}]
        set reach [expr {($core_top - $core_bottom) / 4}]
        expect [expr {$stack_bottom < $middle + $reach && $stack_top > $middle - $reach}] \
            "the pacing banks are not near mid-height"
        # One halo in from the east edge
        expect [near [lindex $queue 2] [expr {$core_right - 2.16}]] "the descriptor queue is not one halo from the east edge"
    }
    top {
        foreach name {u_slice_0 u_slice_1} {
            set north($name) [expect_macro $name R0]
        }
        foreach name {u_slice_2 u_slice_3} {
            set south($name) [expect_macro $name MX]
        }
        set nack [expect_macro u_nack R0]
        set spine [expr {[lindex $north(u_slice_0) 1] - [lindex $south(u_slice_2) 3]}]
        expect [expr {$spine >= 30 && $spine <= 42}] [format "spine height %.1f um, expected about 36" $spine]
        set gaps [list \
            [expr {[lindex $north(u_slice_1) 0] - [lindex $north(u_slice_0) 2]}] \
            [expr {[lindex $south(u_slice_3) 0] - [lindex $south(u_slice_2) 2]}] \
            [expr {[lindex $nack 0] - [lindex $north(u_slice_1) 2]}] \
            [expr {[lindex $nack 0] - [lindex $south(u_slice_3) 2]}]]
        foreach gap $gaps {
            expect [expr {$gap >= 0 && $gap <= 12.0}] [format "channel of %.1f um between partitions, limit 12" $gap]
        }
        expect [expr {[lindex $nack 3] - [lindex $nack 1] >= 0.9 * ($core_top - $core_bottom)}] \
            "the NACK partition does not span the height"
    }
}

# SCAN
# SE may reach scan_en through the buffer tree that repair builds.
proc from_scan_enable {net} {
    global scan_enable_net enable_nets
    if {[dict exists $enable_nets $net]} {
        return [dict get $enable_nets $net]
    }
    set reached 0
    if {$net eq $scan_enable_net} {
        set reached 1
    } else {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[string match BUF* [[$driver getMaster] getName]]} {
                set reached [from_scan_enable [[$driver findITerm A] getNet]]
            }
        }
    }
    dict set enable_nets $net $reached
    return $reached
}

set plain_flops 0
set loose_enables 0
set scan_enable_net [[$block findBTerm scan_en] getNet]
set enable_nets [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    set name [$master getName]
    if {[string match ICG* $name]} continue
    if {![string match SDFH* $name]} {
        incr plain_flops
        continue
    }
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || ![from_scan_enable $enable]} {
        incr loose_enables
    }
}
expect [expr {$plain_flops == 0}] "$plain_flops flops are not scan flops"
expect [expr {$loose_enables == 0}] "$loose_enables scan flops have SE off scan_en"

# ROUTING LAYERS
set tech [[ord::get_db] getTech]
set max_layer [dict get $target max_layer]
set max_level [[$tech findLayer $max_layer] getRoutingLevel]
expect [expr {$max_signal_layer eq $max_layer}] "the flow routes signals up to $max_signal_layer, limit $max_layer"
expect [expr {[$block getMaxRoutingLayer] == $max_level}] \
    "the database allows routing up to level [$block getMaxRoutingLayer], limit $max_layer"
expect [expr {$supply_pin_layer eq [dict get $target supply_layer]}] \
    "supply pins on $supply_pin_layer, expected [dict get $target supply_layer]"
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > $max_level} {
                incr high_pins
            }
        }
    }
}
expect [expr {$high_pins == 0}] "$high_pins signal pin shapes lie above $max_layer"

# VERDICT
foreach failure $failures {
    puts "FAIL: $failure"
}
puts "check_floorplan $level $stage: $passes passed, [llength $failures] failed"
if {[llength $failures]} {
    exit 1
}
