# The NACK partition's B0 ECO stage: the partitions' stage (flow/eco.tcl),
# with hold delay put on the branches of tx_ready that leave its long path
# before timing repair.
#
# TX_READY HOLD BRANCHES
# tx_ready is the load enable of the tx port register: tx_valid, the
# loaded count and the 64 tx_desc bits. Its setup path runs through seven
# gates to u_tx_buffer.loaded[4], and its hold paths through two to four,
# to tx_desc through an inverter and one buffer that also carries other
# loads. At the top, B0's 10 ps of hold uncertainty leaves the port a
# window of 1.3 ps between setup at SS and hold at FF (run top-r9), and a
# hold delay at the top or on the input's trunk moves both checks alike
# (design plan, section The tx_ready window). Here the hold delay goes on
# the branches where the short paths have left the long one.
#
# The B0 constraints give tx_ready a minimum input delay that follows the
# top's real arrival at FF (rrt_nack_func_b0.sdc), so that the
# partition's own B0 sign-off holds the branches to what the top will see.
# Before repair, each endpoint of tx_ready that holds with less than the
# stage's hold margin at FF is taken in turn, worst first. Along its
# shortest path, from the port on, the first cell input pin through which
# every path meets setup at SS with room for a delay cell is the place:
# one cell is inserted on that pin's net, driving that pin and every other
# load of the net that has room in setup and is short of hold. The cell is
# the one of the list below whose hold gain at FF covers the shortfall
# with the least delay at SS; if none covers it, the slowest that fits,
# and the endpoint is taken again. The stage's own hold repair then sees
# these endpoints met and leaves the trunk alone. The inserted cells are
# set dont_touch so that the stage's repair keeps them, and their supply
# pins are tied at once.
set tx_ready_port tx_ready
set tx_ready_hold_cells {}
foreach name {BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
    foreach vt {SL R L} {
        lappend tx_ready_hold_cells ${name}_ASAP7_75t_$vt
    }
}
# The least setup at SS, in ps, that an inserted cell must leave on every
# path through it, if the port's own worst setup is lower.
set tx_ready_setup_room 10.0
set tx_ready_max_insertions 12

proc tx_ready_slack {pin delay corner} {
    set paths [find_timing_paths -through $pin -path_delay $delay -corner $corner]
    if {![llength $paths]} {
        return 1e9
    }
    return [get_property [lindex $paths 0] slack]
}

# The worst hold path from tx_ready at FF under the target whose endpoint
# is not in skip, as its slack and its pin names from the port on; an
# empty list when there is none.
proc tx_ready_worst_hold {target {skip {}}} {
    global tx_ready_port
    set paths [find_timing_paths -from [get_ports $tx_ready_port] -path_delay min -corner FF \
        -group_path_count 200 -endpoint_path_count 1 -slack_max $target]
    foreach path $paths {
        set names {}
        foreach point [get_property $path points] {
            lappend names [get_full_name [get_property $point pin]]
        }
        if {[dict exists $skip [lindex $names end]]} continue
        return [list [get_property $path slack] $names]
    }
    return {}
}

# Delay of a cell from its input to its output at a corner, read off the
# timer as the difference of the two pins' arrivals on the worst path.
proc tx_ready_cell_delay {inst_name delay corner} {
    set in [get_pins $inst_name/A]
    set out [get_pins $inst_name/Y]
    set paths [find_timing_paths -through $out -path_delay $delay -corner $corner]
    if {![llength $paths]} {
        return 0
    }
    set arrival_in ""
    set arrival_out ""
    foreach point [get_property [lindex $paths 0] points] {
        set name [get_full_name [get_property $point pin]]
        if {$name eq "$inst_name/A"} {
            set arrival_in [get_property $point arrival]
        } elseif {$name eq "$inst_name/Y"} {
            set arrival_out [get_property $point arrival]
        }
    }
    if {$arrival_in eq "" || $arrival_out eq ""} {
        return 0
    }
    return [expr {$arrival_out - $arrival_in}]
}

proc eco_before_repair {} {
    global hold_margin tx_ready_hold_cells tx_ready_setup_room tx_ready_max_insertions report_dir tx_ready_port
    set block [ord::get_db_block]
    set target $hold_margin
    set log [open $report_dir/eco_tx_ready_branches.txt w]
    puts $log "# tx_ready hold branches: cells inserted before repair (eco/eco_nack_b0.tcl), hold target $target ps at FF"
    # The port's worst setup at SS before insertion is the floor: no
    # inserted cell may leave a path through it below that, so the window
    # between the port's setup and hold only widens.
    set paths [find_timing_paths -from [get_ports $tx_ready_port] -path_delay max -corner SS \
        -group_path_count 1 -endpoint_path_count 1]
    set floor [expr {[llength $paths] ? max([get_property [lindex $paths 0] slack], $tx_ready_setup_room) : $tx_ready_setup_room}]
    puts $log [format "worst setup from tx_ready at SS before insertion: %.2f ps; floor for paths through an inserted cell: %.2f ps" \
        [get_property [lindex $paths 0] slack] $floor]
    set worst [tx_ready_worst_hold 1e6]
    puts $log [format "worst hold from tx_ready at FF before insertion: %.2f ps at %s" [lindex $worst 0] [lindex [lindex $worst 1] end]]
    set inserted 0
    set stuck [dict create]
    while {$inserted < $tx_ready_max_insertions} {
        set worst [tx_ready_worst_hold $target $stuck]
        if {![llength $worst]} break
        lassign $worst slack names
        set endpoint [lindex $names end]
        # The room that a place needs: the floor and the delay at SS of a
        # cell that gains the shortfall at FF, or 8 ps of it where the
        # shortfall is larger (the endpoint is then taken again), at about
        # twice the gain.
        set shortfall [expr {min($target - $slack, 8.0)}]
        # The first load pin along the path, from the port on, whose paths
        # all keep the room in setup at SS.
        set place ""
        foreach name [lrange $names 1 end-1] {
            set pin [get_pins -quiet $name]
            if {![llength $pin] || [get_property $pin direction] ne "input"} continue
            # Not before a cell that this pass inserted: its net is the
            # branch already.
            if {[string match tx_ready_hold_* [get_full_name [$pin instance]]]} continue
            set setup [tx_ready_slack $pin max SS]
            if {$setup >= $floor + 2 * $shortfall} {
                set place $name
                set place_setup $setup
                break
            }
        }
        if {$place eq ""} {
            puts $log "endpoint $endpoint: hold $slack ps, no load pin on its path with [expr {$floor + 2 * $shortfall}] ps of setup at SS; left to repair"
            dict set stuck $endpoint 1
            continue
        }
        set net [get_nets -of_objects [get_pins $place]]
        # The net's loads that are short of hold and have room in setup.
        set loads {}
        set load_pins {}
        set sum_x 0
        set sum_y 0
        foreach load_pin [get_pins -of_objects $net] {
            if {[get_property $load_pin direction] ne "input"} continue
            set load_name [get_full_name $load_pin]
            if {$load_name ne $place} {
                if {[tx_ready_slack $load_pin min FF] >= $target} continue
                if {[tx_ready_slack $load_pin max SS] < $floor + 2 * $shortfall} continue
            }
            lappend loads $load_name
            lappend load_pins $load_pin
            lassign [[[sta::sta_to_db_pin $load_pin] getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {[ord::dbu_to_microns [expr {$sum_x / [llength $loads]}]]}]
        set y [expr {[ord::dbu_to_microns [expr {$sum_y / [llength $loads]}]]}]
        # Each cell is tried in turn; the one that covers the shortfall
        # with the least delay at SS wins, else the one with the largest
        # gain that keeps the room in setup.
        set name tx_ready_hold_$inserted
        set first [lindex $tx_ready_hold_cells 0]
        set before_names [dict create]
        foreach inst [$block getInsts] {
            dict set before_names [$inst getName] 1
        }
        insert_buffer -buffer_cell [lindex [get_lib_cells $first] 0] -net $net \
            -load_pins $load_pins -location [list $x $y] -buffer_name $name -net_name ${name}_net
        # insert_buffer may append a number to the name given.
        set created {}
        foreach inst [$block getInsts] {
            if {![dict exists $before_names [$inst getName]]} {
                lappend created [$inst getName]
            }
        }
        if {[llength $created] != 1} {
            fail "tx_ready hold branch: insert_buffer on [get_full_name $net] created [llength $created] instances ([join $created {, }])"
        }
        set name [lindex $created 0]
        set best ""
        set best_key ""
        foreach cell $tx_ready_hold_cells {
            replace_cell [get_cells $name] [lindex [get_lib_cells $cell] 0]
            set hold [tx_ready_slack [get_pins $name/Y] min FF]
            set setup [tx_ready_slack [get_pins $name/Y] max SS]
            set ss_delay [tx_ready_cell_delay $name max SS]
            if {$setup < $floor} continue
            set covers [expr {$hold >= $target}]
            # Key: covering cells first, by least delay at SS; then the rest
            # by most hold.
            set key [expr {$covers ? [list 0 $ss_delay] : [list 1 [expr {-$hold}]]}]
            if {$best eq "" || [lindex $key 0] < [lindex $best_key 0]
                || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
                set best $cell
                set best_key $key
                set best_hold $hold
                set best_setup $setup
            }
        }
        if {$best eq ""} {
            # Taken out again by hand: remove_buffers refuses the cell
            # (RSZ-0097). Its loads go back to the net it was put on.
            set cell_inst [$block findInst $name]
            set db_net [[sta::sta_to_db_pin [get_pins $place]] getNet]
            set new_net [[$cell_inst findITerm Y] getNet]
            set input_net [[$cell_inst findITerm A] getNet]
            foreach load [$new_net getITerms] {
                if {[$load getInst] eq $cell_inst} continue
                $load disconnect
                $load connect $input_net
            }
            odb::dbInst_destroy $cell_inst
            odb::dbNet_destroy $new_net
            puts $log "endpoint $endpoint: hold $slack ps, no cell on $place keeps $floor ps of setup; left to repair"
            dict set stuck $endpoint 1
            continue
        }
        replace_cell [get_cells $name] [lindex [get_lib_cells $best] 0]
        # The supply pins are tied here: global_connect leaves a
        # dont_touch cell's pins alone, and the first build of this stage
        # left all twelve unconnected (sign-off's grid check failed).
        set cell_inst [$block findInst $name]
        foreach supply {VDD VSS} {
            set supply_net [$block findNet $supply]
            if {$supply_net eq "NULL"} {
                fail "tx_ready hold branch: no $supply net"
            }
            [$cell_inst findITerm $supply] connect $supply_net
        }
        set_dont_touch [get_cells $name]
        incr inserted
        puts $log [format "endpoint %s: hold %.2f ps at FF; %s (%s) on net %s before %d loads (%s), setup at SS through it %.2f ps; hold through it now %.2f ps, setup %.2f ps" \
            $endpoint $slack $name $best [get_full_name $net] [llength $loads] $place $place_setup $best_hold $best_setup]
        flush $log
    }
    set worst [tx_ready_worst_hold 1e6]
    if {[llength $worst]} {
        puts $log [format "worst hold from tx_ready at FF after insertion: %.2f ps at %s" [lindex $worst 0] [lindex [lindex $worst 1] end]]
    }
    set paths [find_timing_paths -from [get_ports tx_ready] -path_delay max -corner SS -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths]} {
        puts $log [format "worst setup from tx_ready at SS after insertion: %.2f ps" [get_property [lindex $paths 0] slack]]
    }
    puts $log "cells inserted: $inserted"
    close $log
    puts "ECO tx_ready: $inserted hold cells inserted on its short branches (see $report_dir/eco_tx_ready_branches.txt)"
}

# SETUP MARGIN
# Setup repair judges the cells that it changes on placement estimates, and
# the route and extraction after it can take back a picosecond on
# tx_ready's long path: in clean build clean-r5 a pin swap read +0.81 ps,
# the stage's extraction -0.3 ps and sign-off -0.004 ps. The stage's setup
# repair therefore aims at a margin.
set eco_setup_margin 3
rename repair_timing b0_repair_timing_once
proc repair_timing {args} {
    if {"-setup" in $args} {
        lappend args -setup_margin $::eco_setup_margin
    }
    return [b0_repair_timing_once {*}$args]
}

# A trial session sets tx_ready_trial and calls eco_before_repair itself.
if {![info exists tx_ready_trial]} {
    source [file join [file dirname [info script]] .. flow eco.tcl]
}
