source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/backend.tcl
source [file dirname [info script]]/top_timing.tcl

open_corners stitch
read_flow_constraints
set_parasitics
apply_dont_use
apply_top_timing_settings
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
set_wire_rc -clock -layer M5

# TREE
# The partitions' clock pins are sinks with the insertion delay of their
# timing views.
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# CLOCK TRUNK
# The tree builder's wire repair fills the 210 um from clk_core to the root
# with BUFx2 to BUFx6f cells, 230 ps at SS in a trial. Every path from a
# port to a partition carries the derates on the whole insertion delay, so
# the trunk is rebuilt from the tree's buffer every 40 um.
set block [ord::get_db_block]
set trunk_net [[$block findBTerm clk_core] getNet]
set trunk_buffers {}
while {1} {
    set loads {}
    foreach iterm [$trunk_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match wire* [$inst getName]]} break
    lappend trunk_buffers $inst
    set trunk_net [[$inst findITerm Y] getNet]
}
set port_net [[$block findBTerm clk_core] getNet]
if {[llength $trunk_buffers]} {
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $port_net
    }
    foreach inst $trunk_buffers {
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {[llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
}
estimate_parasitics -placement
set port_box [[$block findBTerm clk_core] getBBox]
set trunk_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set trunk_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
lassign [[lindex $loads 0] getAvgXY] - root_x root_y
set trunk_pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
set span [microns [expr {abs($root_x - $trunk_x) + abs($root_y - $trunk_y)}]]
set steps [expr {int(ceil($span / 40.0))}]
for {set step 1} {$step < $steps} {incr step} {
    set fraction [expr {double($step) / $steps}]
    insert_buffer -buffer_cell $clock_buffer -load_pins $trunk_pins \
        -location [list [microns [expr {$trunk_x + ($root_x - $trunk_x) * $fraction}]] \
            [microns [expr {$trunk_y + ($root_y - $trunk_y) * $fraction}]]] \
        -buffer_name clktrunk_$step -net_name clktrunk_$step
}
puts [format "Clock trunk: %d wire buffers replaced by %d over %.1f um" [llength $trunk_buffers] [expr {max($steps - 1, 0)}] $span]

# CLOCK PORT BUFFERS
# Each clock port drives one buffer beside it. The tree builder left
# clk_fabric's root buffer far from its port, and that net reached 224 ps
# at global route (run top-r3), over A0's 160 ps and B0's 110 ps, which
# sign-off holds the port's net to and B0 may not rebuffer.
set core [$block getCoreArea]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL"} continue
        set port_net [$bterm getNet]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clkbuf_port_[$port_net getName]]
        set net [odb::dbNet_create $block clknet_port_[$port_net getName]]
        $net setSigType CLOCK
        foreach iterm [$port_net getITerms] {
            $iterm connect $net
        }
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $net
        set pin_box [$bterm getBBox]
        set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
        set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "[$buffer getName] beside port [$bterm getName]"
    }
}

# STRONGER LEAF DRIVERS
# Leaf nets behind the completion buffers' clock gates, which the tree
# builder loads up to the buffer's capacitance limit, reached 67 ps at the
# clock pins at TT in run top-r1, over sign-off's 60 ps. A trial with
# clusters held to 30 um lengthened the insertion delay by 77 ps and left
# three port registers 146 ps after the mean, so the clusters stay as
# they are, and each clock buffer whose clock pins see more than 70 ps at
# SS is swapped for a BUFx24.
set leaf_limit 70.0
set strong_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
if {$strong_buffer eq "NULL"} {
    fail "no BUFx24_ASAP7_75t_L in the libraries"
}
estimate_parasitics -placement
set slow_drivers [dict create]
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $leaf_limit} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [$driver instance]]
        if {[[$inst getMaster] getName] eq $clock_buffer} {
            dict set slow_drivers [$inst getName] $inst
        }
    }
}
dict for {name inst} $slow_drivers {
    $inst swapMaster $strong_buffer
}
set upsized [dict size $slow_drivers]
puts "Clock buffers swapped for BUFx24 over $leaf_limit ps at SS: $upsized"

# PARTITION CLOCK PINS
# Each partition's clock pin is fed from the root of the tree builder's
# macro tree by its own chain of clock buffers at most 40 um apart, and
# then takes delay buffers beside the pin until its arrival plus the mean
# latency of the partition's port registers, from the slow view's session,
# meets the mean arrival at the top's registers. The tree builder had hung
# the NACK partition's pin behind a leaf buffer 165 um from its parent and
# 105 um from the pin, and on extracted wires that pin arrived 71 ps
# earlier than this stage estimated (run top-r2), which left the
# partition's port registers 84 ps ahead of the mean.
proc macro_tree_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        if {[llength [[$input getNet] getBTerms]]} {
            return $net
        }
        set net [$input getNet]
    }
    return ""
}

proc remove_unloaded_clock_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    while {1} {
        set found {}
        foreach inst [$block getInsts] {
            if {![string match clkbuf_* [$inst getName]]} continue
            set net [[$inst findITerm Y] getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
            lappend found $inst
        }
        if {![llength $found]} break
        foreach inst $found {
            set net [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
        }
    }
    return $removed
}

# The chain starts from the latest node of the ungated tree that still
# leaves it time to reach the pin, at about 32 ps for each 40 um step at
# SS, and whose own input wire is no longer than a step. Paths between a partition and the top then share more of the tree,
# and pessimism removal takes the derates off that part: from the first
# wire buffer at the clock port, tx_ready into the NACK partition had a
# window of -13 ps between setup at SS and hold at FF in a trial.
estimate_parasitics -placement
set block [ord::get_db_block]
set target [register_mean_arrival]
puts [format "clk_core registers' mean arrival at SS: %.1f ps" $target]
set chain_step 40.0
set step_delay 32.0
set taps {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match BUFx* [[$inst getMaster] getName]]} continue
    if {![string match clkbuf_* $name] && ![string match delaybuf_* $name]} continue
    if {![string match *_clk_core $name] && ![string match *_clk_core_regs $name]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    lassign [[$inst findITerm Y] getAvgXY] - x y
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [$input getFirstOutput] eq "NULL"} continue
    lassign [[$input getFirstOutput] getAvgXY] - from_x from_y
    if {abs($x - $from_x) + abs($y - $from_y) > [to_dbu $chain_step]} continue
    lappend taps [list $net [get_property [get_pins $name/Y] arrival_max_rise] $x $y]
}
foreach inst [macro_instances] {
    set partition [[$inst getMaster] getName]
    if {$partition ni $partitions} continue
    set name [$inst getName]
    set internal [partition_port_latency $partition]
    set iterm [$inst findITerm clk_core]
    lassign [$iterm getAvgXY] - pin_x pin_y
    set root_net [macro_tree_root $iterm]
    if {$root_net eq ""} {
        fail "no macro tree root above $name/clk_core"
    }
    set latest -1.0
    foreach tap $taps {
        lassign $tap net arrival x y
        set span [microns [expr {abs($pin_x - $x) + abs($pin_y - $y)}]]
        set reach [expr {$arrival + max(1, ceil($span / $chain_step)) * $step_delay}]
        if {$reach <= $target - $internal - 10.0 && $arrival > $latest} {
            set latest $arrival
            set root_net $net
        }
    }
    lassign [[$root_net getFirstOutput] getAvgXY] - root_x root_y
    lassign [$iterm getAvgXY] - pin_x pin_y
    $iterm disconnect
    $iterm connect $root_net
    estimate_parasitics -placement
    set pin [get_pins $name/clk_core]
    set span [microns [expr {abs($pin_x - $root_x) + abs($pin_y - $root_y)}]]
    set steps [expr {max(1, int(ceil($span / $chain_step)))}]
    for {set step 1} {$step <= $steps} {incr step} {
        set fraction [expr {double($step) / $steps}]
        set location [list [microns [expr {$root_x + ($pin_x - $root_x) * $fraction}]] \
            [microns [expr {$root_y + ($pin_y - $root_y) * $fraction}]]]
        insert_buffer -buffer_cell $clock_buffer -load_pins $pin -location $location \
            -buffer_name clkdelay_${name}_chain_$step -net_name clkdelay_${name}_chain_$step
    }
    estimate_parasitics -placement
    set added 0
    while {1} {
        set arrival [get_property $pin arrival_max_rise]
        set short [expr {$target - $internal - $arrival}]
        if {$short < 12.0 || $added >= 16} break
        insert_buffer -buffer_cell $clock_buffer -load_pins $pin \
            -location [list [microns $pin_x] [microns $pin_y]] \
            -buffer_name clkdelay_${name}_$added -net_name clkdelay_${name}_$added
        incr added
        estimate_parasitics -placement
    }
    puts [format "%s/clk_core: tap %s, chain of %d buffers over %.1f um, %d delay buffers, arrival %.1f ps, internal %.1f ps, %.1f ps short of %.1f" \
        $name [$root_net getName] $steps $span $added $arrival $internal $short $target]
}
puts "Macro tree buffers left without loads and removed: [remove_unloaded_clock_buffers]"
estimate_parasitics -placement
detailed_placement

# PORT BUDGETS ON THE TREE
set ::clock_tree_built 1
read_flow_constraints
apply_top_timing_settings
estimate_parasitics -placement
report_port_skew $report_dir/cts_port_skew_before_repair.txt

# PORT REGISTERS BEHIND LONG LEAF WIRES
# The tree builder buffers long leaf wires after it has balanced the tree,
# and registers behind those buffers arrive late: in a trial three spine
# port registers stood 146 ps after the mean at SS, against sign-off's
# 55.6 ps window. Each port register on the ungated tree that is more than
# 30 ps from the mean arrival at SS moves to the nearest leaf net of the
# ungated tree, within 40 um, whose registers arrive within 15 ps of the
# mean. Registers behind clock gates stay where they are.
proc ungated_leaf {inst} {
    set name [$inst getName]
    return [expr {[string match BUFx* [[$inst getMaster] getName]]
        && ([string match *_clk_core $name] || [string match *_clk_core_regs $name])}]
}
proc port_register_set {} {
    global scan_enable_port
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] ne $scan_enable_port} {
            lappend inputs $port
        }
    }
    set found [dict create]
    foreach inst [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
            [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
        dict set found [get_full_name $inst] 1
    }
    return $found
}
lassign [::clock_arrival::measure clk_core] - arrivals means
set mean [dict get $means SS]
set leaves [dict create]
dict for {pin corners} $arrivals {
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq ""} continue
    set inst [sta::sta_to_db_inst [$driver instance]]
    if {![ungated_leaf $inst]} continue
    dict lappend leaves [$inst getName] [dict get $corners SS]
}

# The tree builder hung two spine registers on leaf nets 82 and 164 um away
# in a trial, whose clock pins then saw 280 ps. A register of the ungated
# tree more than 40 um from its clock buffer moves to the nearest leaf
# buffer of that tree that arrives within 30 ps of its own leaf, or else
# within 15 ps of the mean.
proc leaf_mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set gathered 0
dict for {pin corners} $arrivals {
    set clock_pin [sta::sta_to_db_pin $pin]
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![ungated_leaf [$driver getInst]]} continue
    set box [[$clock_pin getInst] getBBox]
    set driver_box [[$driver getInst] getBBox]
    if {abs([$box xMin] - [$driver_box xMin]) + abs([$box yMin] - [$driver_box yMin]) <= [to_dbu 40.0]} continue
    set own [leaf_mean [dict get $leaves [[$driver getInst] getName]]]
    set best ""
    foreach tolerance {30e-12 15e-12} reference [list $own $mean] {
        dict for {name values} $leaves {
            if {abs([leaf_mean $values] - $reference) > $tolerance} continue
            set leaf_box [[$block findInst $name] getBBox]
            set distance [expr {abs([$box xMin] - [$leaf_box xMin]) + abs([$box yMin] - [$leaf_box yMin])}]
            if {$distance <= [to_dbu 40.0] && ($best eq "" || $distance < $best_distance)} {
                set best [$block findInst $name]
                set best_distance $distance
            }
        }
        if {$best ne ""} break
    }
    if {$best eq ""} {
        puts [format "%s stays %.1f um from its clock buffer" [get_full_name $pin] \
            [microns [expr {abs([$box xMin] - [$driver_box xMin]) + abs([$box yMin] - [$driver_box yMin])}]]]
        continue
    }
    $clock_pin disconnect
    $clock_pin connect [[$best findITerm Y] getNet]
    puts [format "%s moved to %s, %.1f um away" [get_full_name $pin] [$best getName] [microns $best_distance]]
    incr gathered
}
puts "Registers moved to a nearer leaf buffer: $gathered"
estimate_parasitics -placement
lassign [::clock_arrival::measure clk_core] - arrivals means
set mean [dict get $means SS]

set candidates {}
dict for {name values} $leaves {
    set leaf_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    if {abs($leaf_mean - $mean) < 15e-12} {
        lappend candidates [$block findInst $name]
    }
}
set port_registers [port_register_set]
set rehung 0
set left {}
dict for {pin corners} $arrivals {
    if {abs([dict get $corners SS] - $mean) <= 30e-12} continue
    if {![dict exists $port_registers [get_full_name [$pin instance]]]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {![ungated_leaf [[[$iterm getNet] getFirstOutput] getInst]]} continue
    lassign [$iterm getAvgXY] - x y
    set best ""
    foreach leaf $candidates {
        set box [$leaf getBBox]
        set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
        if {$distance <= [to_dbu 40.0] && ($best eq "" || $distance < $best_distance)} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        lappend left $pin
        continue
    }
    $iterm disconnect
    $iterm connect [[$best findITerm Y] getNet]
    puts [format "%s moved to %s, %.1f um away" [get_full_name $pin] [$best getName] [microns $best_distance]]
    incr rehung
}
puts "Port registers moved to leaf nets near the mean arrival: $rehung; with no such leaf within 40 um: [llength $left]"
estimate_parasitics -placement

# A late port register with no such leaf nearby (east of the spine, where
# every leaf arrives late) moves to the nearest net of the ungated tree
# that arrives at least 40 ps before the mean, within 60 um, and takes
# delay buffers beside it until it arrives within 15 ps of the mean of the
# top's registers at SS.
proc tree_tap {inst} {
    set name [$inst getName]
    return [expr {[string match BUFx* [[$inst getMaster] getName]]
        && ([string match clkbuf_*_clk_core $name] || [string match clkbuf_*_clk_core_regs $name]
            || [string match clkdelay_* $name] || [string match delaybuf_*_clk_core $name])}]
}
set target [register_mean_arrival]
set taps {}
foreach inst [$block getInsts] {
    if {![tree_tap $inst]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    if {$arrival < $target - 40.0} {
        lappend taps [list $inst $net]
    }
}
set delayed 0
set unmet 0
foreach pin $left {
    if {[get_property $pin arrival_max_rise] < $target} continue
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] - x y
    set best ""
    foreach tap $taps {
        set box [[lindex $tap 0] getBBox]
        set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
        if {$distance <= [to_dbu 60.0] && ($best eq "" || $distance < $best_distance)} {
            set best $tap
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        incr unmet
        continue
    }
    $iterm disconnect
    $iterm connect [lindex $best 1]
    estimate_parasitics -placement

    # The buffers stand at even steps from the tap to the register, since a
    # dozen of them on one spot of the crowded spine pushed neighbouring
    # registers up to 160 um away in legalization.
    lassign [[[lindex $best 0] findITerm Y] getAvgXY] - tap_x tap_y
    set needed [expr {int(ceil(($target - 15.0 - [get_property $pin arrival_max_rise]) / 22.0))}]
    set needed [expr {min(max($needed, 1), 12)}]
    for {set added 0} {$added < 12} {incr added} {
        if {[get_property $pin arrival_max_rise] >= $target - 15.0} break
        set step [expr {min($added + 1, $needed) / double($needed + 1)}]
        set location [list [microns [expr {$tap_x + ($x - $tap_x) * $step}]] [microns [expr {$tap_y + ($y - $tap_y) * $step}]]]
        insert_buffer -buffer_cell $clock_buffer -load_pins $pin -location $location \
            -buffer_name clkport_${delayed}_$added -net_name clkport_${delayed}_$added
        estimate_parasitics -placement
    }
    puts [format "%s: tapped at %s with %d delay buffers, arrival %.1f ps against %.1f" \
        [get_full_name $pin] [[lindex $best 0] getName] $added [get_property $pin arrival_max_rise] $target]
    incr delayed
}
puts "Port registers given a tap of their own: $delayed; left unmet: $unmet"
detailed_placement

# Registers that legalization took far from their clock buffer
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set distance [expr {[microns [expr {abs([[$inst getBBox] xMin] - [[[$driver getInst] getBBox] xMin])
        + abs([[$inst getBBox] yMin] - [[[$driver getInst] getBBox] yMin])}]]}]
    if {$distance > 60.0} {
        puts [format "Register %s is %.1f um from its clock buffer %s" [$inst getName] $distance [[$driver getInst] getName]]
    }
}

# PORT BUFFERS BESIDE THEIR PORTS
# Timing-driven placement pulls a port buffer toward the logic, and the
# port net behind it then breaks the transition limit, which repair leaves
# alone (ahb_hrdata[13], 226 ps at SS in run top-r1). A port buffer more
# than 5 um from its port goes back beside it, and repair buffers the net
# on its other side.
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set port_box [$bterm getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
    set inst_box [$inst getBBox]
    set distance [expr {abs([$inst_box xMin] - $port_x) + abs([$inst_box yMin] - $port_y)}]
    if {$distance <= [to_dbu 5.0]} continue
    lassign [core_box] left bottom right top
    set x [expr {min(max([microns $port_x], $left), $right - 1.0)}]
    set y [expr {min(max([microns $port_y], $bottom), $top - 1.0)}]
    $inst setLocation [to_dbu $x] [to_dbu $y]
    incr moved
}
puts "Port buffers moved beside their ports: $moved"
detailed_placement
estimate_parasitics -placement

# REPAIR
# Hold is repaired at both corners to a 10 ps margin, as in the partitions.
# The top's registers sit behind a long balanced tree, so repair can reach
# the buffer limit; the stage then goes on with what is left, which the
# reports and sign-off show.
# The constraints hold test_mode low, and repair_design leaves a constant
# net alone, while sign-off measures its transitions in both modes (276 ps
# on the test-mode gating in the west block in run top-r1). It is freed
# for design repair.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -repair_tns 100
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 25} message]} {
    puts "Hold repair stopped: $message"
}
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/check_placement_cts.rpt

# REPORTS
estimate_parasitics -placement
write_backend_reports cts
report_port_skew $report_dir/cts_port_skew.txt
report_partition_alignment $report_dir/cts_partition_alignment.txt
save_stage cts
