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
# The partitions' clock pins are taken off the clock net before the tree
# builder runs, and fed after it by chains of their own (below). As sinks
# with their views' insertion delay, the tree builder had balanced the
# top's registers against them with 13 delay buffers ahead of the register
# tree, 337 ps at SS, which put the top's mean arrival at 775.7 ps (run
# top-r4 at global route). Every path between a port and a register or a
# partition carries the derates on its whole clock path, since pessimism
# removal does not reach an input delay's reference, so that insertion
# cost tx_ready about 5% of it at each end.
set clock_buffer BUFx12_ASAP7_75t_L
set block [ord::get_db_block]
set partition_clock_pins {}
foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] ni $partitions} continue
    set iterm [$inst findITerm clk_core]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "[$inst getName] has no clock net"
    }
    lappend partition_clock_pins $inst
    $iterm disconnect
}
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
# The swap goes through the timer (replace_cell), not odb alone: a master
# swapped behind the estimator's back left its parasitics inconsistent,
# and the next estimate_parasitics stopped with EST-0104 (clean build
# clean-r1, one buffer swapped).
set strong_cell [lindex [get_lib_cells BUFx24_ASAP7_75t_L] 0]
dict for {name inst} $slow_drivers {
    replace_cell [get_cells $name] $strong_cell
}
set upsized [dict size $slow_drivers]
puts "Clock buffers swapped for BUFx24 over $leaf_limit ps at SS: $upsized"
estimate_parasitics -placement

# LONG TREE NETS
set clock_wire_limit 60
# The tree builder's own wire repair reads the clock wires at M5's
# resistance. In run top-r6 it left six nets of the register tree over
# 85 um (up to 232 um, each to 6 to 15 leaf buffers), and sign-off found
# 11 leaf buffers' inputs over the 160 ps slew limit at every corner, 207
# ps the worst; a BUFx24 in the driver's place took only 4 ps off, since
# the wire's resistance sets that slew. Clock nets over 100 um are
# therefore buffered again here. In a trial of this stage on run top-r6's
# stitched database no leaf buffer's input was left over 110 ps at the
# placement estimate (237 ps before), and the mean arrival and the port
# registers' spread moved by under 1.1 ps.
# At 100 um, the limit left run top-r8 with a BUFx12 driving 18 leaf
# buffers over 96.7 um (their inputs 115.3 ps at SS once extracted, over
# B0's 110 ps), and a register behind a BUFx6f wire buffer on an 87 um leaf
# wire (62.6 ps at TT, over sign-off's 60 ps). The limit is now 60 um:
# in trial top-r8t (this stage on run top-r8's stitched database) the
# worst clock-buffer input fell from 128.5 to 61.1 ps and the worst clock
# pin from 70.0 to 44.0 ps at SS on placement estimates, and the stage's
# setup slack rose from +1.6 to +7.9 ps.
repair_clock_nets -max_wire_length $clock_wire_limit
estimate_parasitics -placement

# PARTITION CLOCK PINS
# Each partition's clock pin is fed from the end of the trunk, the clock
# net of the tree builder's root, by its own chain of clock buffers at
# most 40 um apart. Its port registers then arrive at the pin's arrival
# plus the mean latency of the partition's port registers, from the slow
# view's session. The latest of the partitions sets the target: the top's
# register tree takes delay buffers at its root until its mean arrival
# meets that target, and each other partition takes delay buffers beside
# its pin. In run top-r2 the tree builder had hung the NACK partition's pin
# behind a leaf buffer 165 um from its parent, which left its port
# registers 84 ps ahead of the mean on extracted wires; the chains of 40 um
# steps replaced that in run top-r3.
set chain_step 40.0
set root_net [[$block findBTerm clk_core] getNet]
while {1} {
    set loads {}
    foreach iterm [$root_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match clktrunk_* [$inst getName]] && ![string match clkbuf_port_* [$inst getName]]} break
    set root_net [[$inst findITerm Y] getNet]
}
set tree_root_pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
if {![llength $tree_root_pins]} {
    fail "no tree root on the trunk's end [$root_net getName]"
}
lassign [[$root_net getFirstOutput] getAvgXY] - root_x root_y
set arrivals {}
foreach inst $partition_clock_pins {
    set name [$inst getName]
    set iterm [$inst findITerm clk_core]
    $iterm connect $root_net
    estimate_parasitics -placement
    lassign [$iterm getAvgXY] - pin_x pin_y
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
    puts [format "%s/clk_core: chain of %d buffers over %.1f um from %s" $name $steps $span [$root_net getName]]
}
estimate_parasitics -placement
set latest 0.0
foreach inst $partition_clock_pins {
    set name [$inst getName]
    set reach [expr {[get_property [get_pins $name/clk_core] arrival_max_rise]
        + [partition_port_latency [[$inst getMaster] getName]]}]
    set latest [expr {max($latest, $reach)}]
}
set target [register_mean_arrival]
puts [format "clk_core registers' mean arrival at SS before delay: %.1f ps; latest partition port registers: %.1f ps" $target $latest]

# Delay buffers at the register tree's root, each about 24 ps at SS, until
# the top's mean arrival comes within 12 ps of the latest partition.
set added 0
while {$latest - $target >= 12.0 && $added < 24} {
    lassign [[sta::sta_to_db_pin [lindex $tree_root_pins 0]] getAvgXY] - x y
    insert_buffer -buffer_cell $clock_buffer -load_pins $tree_root_pins \
        -location [list [microns $x] [microns $y]] \
        -buffer_name clkdelay_regs_$added -net_name clkdelay_regs_$added
    incr added
    estimate_parasitics -placement
    set target [register_mean_arrival]
}
puts [format "Register tree: %d delay buffers at its root, mean arrival at SS %.1f ps" $added $target]

foreach inst $partition_clock_pins {
    set name [$inst getName]
    set internal [partition_port_latency [[$inst getMaster] getName]]
    set pin [get_pins $name/clk_core]
    lassign [[$inst findITerm clk_core] getAvgXY] - pin_x pin_y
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
    puts [format "%s/clk_core: %d delay buffers, arrival %.1f ps, internal %.1f ps, %.1f ps short of %.1f" \
        $name $added $arrival $internal $short $target]
}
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
# every leaf arrives late) moves to the latest net of the ungated tree
# within 60 um that arrives at least 40 ps before the mean, and takes up to
# 20 delay buffers beside it until it arrives within 15 ps of the mean of
# the top's registers at SS. With the partitions' chains fed from the
# trunk's end, the nearest such net was a chain net 300 ps early, and 12
# buffers left u_spine.time_west[8] 83 ps from the mean (trial top-r5x).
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
        lappend taps [list $inst $net $arrival]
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
        if {$distance <= [to_dbu 60.0] && ($best eq "" || [lindex $tap 2] > [lindex $best 2])} {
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
    set needed [expr {min(max($needed, 1), 20)}]
    for {set added 0} {$added < 20} {incr added} {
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

# CLOCK TRANSITIONS
# The last moves above hang registers on other leaf nets, and the wire
# repair's buffers are sized for wire length, not for load. Each clock
# buffer whose loads read over the margins below at SS on placement
# estimates is swapped for a BUFx24 of its flavour. The margins stand 10
# and 20 ps under sign-off's 60 ps (clock pins, at TT) and B0's 110 ps
# (buffer inputs, at SS). In run top-r8 the estimates at this stage read
# above the extracted slews at SS: 70.0 against 68.1 ps at the worst clock
# pin, and 128.5 against 115.3 ps at the worst buffer input.
set clock_pin_margin 50.0
set clock_buffer_margin 90.0
estimate_parasitics -placement
set weak_drivers [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUFx* $master] || [string match BUFx24_* $master]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} continue
        set margin [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match BUF* [[[$iterm getInst] getMaster] getName]]
            ? $clock_pin_margin : $clock_buffer_margin}]
        if {[get_property $pin slew_max] > $margin} {
            dict set weak_drivers [$inst getName] [regsub {^BUFx[0-9a-z]+_ASAP7_75t_} $master BUFx24_ASAP7_75t_]
            break
        }
    }
}
dict for {name master} $weak_drivers {
    replace_cell [get_cells $name] [lindex [get_lib_cells $master] 0]
}
puts "Clock buffers swapped for BUFx24 over $clock_pin_margin ps at clock pins or $clock_buffer_margin ps at buffer inputs: [dict size $weak_drivers]"
estimate_parasitics -placement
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
