# The top's tx_ready stage: the two cells between the tx_ready pin and the
# NACK partition's port are resized on the ECO stage's routed database,
# with the clock edits and hold cells listed below, then the partitions'
# ECO legalization, fill, route and extraction (flow/eco.tcl) run with no
# repair.
#
# The ECO stage times setup at SS and hold at FF in one session, which
# matches neither sign-off's one-corner sessions on the NACK partition's
# views nor flat timing: the view's setup arc is 13 ps later than the flat
# path and its hold arc 6.2 ps earlier. A trial of 135 pairs of cells in
# one-corner sessions on a final database gave HB4xp67 and BUFx3 in SLVT
# the most hold for the setup they cost, since SLVT cells slow down least
# from FF to SS.
set ::env(ECO_INPUT) eco
set ::env(ECO_OUTPUT) window

set window_cells {HB4xp67_ASAP7_75t_SL BUFx3_ASAP7_75t_SL}

# The router's known stops on a pin without an access point, as in the
# ECO stage (flow/eco_top.tcl)
set eco_known_stops {
    {u_rx0.head\[36\]$_DFFE_PP_} D
    {u_completion1.entry_data\[335\]$_DFF_P_} SI
}

# PORT CHAIN
# The chain is the hold cell that the tx_ready pin drives and the port
# buffer that drives the partition's pin. Anything else there stops the
# stage, since the cells above were chosen for that chain alone.
proc eco_before_repair {} {
    global window_cells
    set block [ord::get_db_block]
    set chain {}
    set net [[$block findBTerm tx_ready] getNet]
    while {1} {
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend sinks $iterm
            }
        }
        if {[llength $sinks] != 1} {
            fail "tx_ready chain: net [$net getName] has [llength $sinks] loads, expected 1"
        }
        set inst [[lindex $sinks 0] getInst]
        if {[[$inst getMaster] isBlock]} {
            break
        }
        lappend chain $inst
        set out [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        set net [$out getNet]
    }
    if {[llength $chain] != [llength $window_cells]} {
        fail "tx_ready chain: [llength $chain] cells ([lmap inst $chain {$inst getName}]), expected [llength $window_cells]"
    }
    foreach inst $chain cell $window_cells {
        set master [[ord::get_db] findMaster $cell]
        if {$master eq "NULL"} {
            fail "tx_ready chain: no master $cell"
        }
        puts "ECO tx_ready chain: [$inst getName] [[$inst getMaster] getName] -> $cell"
        $inst swapMaster $master
    }
    eco_clock_edits
    eco_hold_pins
}

# CLOCK EDITS
# Clock repeaters to resize (instance, cell) and clock pins to move
# (instance, pin, old net, new net), found in one-corner sessions on the
# routed database of this build. Empty when sign-off's port skew needs
# none.
set clock_resizes {}
set clock_moves {}

proc eco_clock_edits {} {
    global clock_resizes clock_moves
    set block [ord::get_db_block]
    foreach {name cell} $clock_resizes {
        set inst [$block findInst $name]
        set master [[ord::get_db] findMaster $cell]
        if {$inst eq "NULL" || $master eq "NULL"} {
            fail "clock edit: no instance $name or master $cell"
        }
        puts "ECO clock repeater: $name [[$inst getMaster] getName] -> $cell"
        $inst swapMaster $master
    }
    foreach {name pin from to} $clock_moves {
        set iterm [[$block findInst $name] findITerm $pin]
        set old [$iterm getNet]
        set new [$block findNet $to]
        if {$old eq "NULL" || [$old getName] ne $from || $new eq "NULL"} {
            fail "clock edit: $name/$pin is not on $from, or there is no net $to"
        }
        $iterm disconnect
        $iterm connect $new
        # The old net lost a load, so its wire is routed again too
        set wire [$old getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        puts "ECO clock move: $name/$pin from $from to $to"
    }
}

# Clock buffers swapped to another flavour of the same footprint after
# the extraction, so that no wire changes
set clock_flavour_swaps {}
set clock_flavour BUFx12_ASAP7_75t_SL

# HOLD ON SCAN INPUTS
# Delay cells on single pins that sign-off reads short of hold. Hold
# repair at the stage's margin would also put delay on tx_ready, which the
# stage's session reads 6 ps short of sign-off.
set hold_pins {}
set hold_cell HB1xp67_ASAP7_75t_R

proc eco_hold_pins {} {
    global hold_pins hold_cell
    set index 0
    foreach name $hold_pins {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            fail "hold pin $name not found"
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $hold_cell -load_pins $pin \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name window_hold_$index -net_name window_hold_net_$index
        puts "ECO hold cell: $hold_cell on $name"
        incr index
    }
}

# NO REPAIR
# Repair would time the chain in the stage's own session again.
proc repair_design {args} {}
proc repair_timing {args} {}

# SIGN-OFF'S READING
# The port paths of tx_ready on the saved, extracted database, each corner
# in a session set up as sign-off's (flow/budget_reference.tcl).
proc eco_after_extraction {} {
    global flow_dir build_dir report_dir output_stage clock_flavour_swaps clock_flavour
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $clock_flavour]
    foreach name $clock_flavour_swaps {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || $master eq "NULL"} {
            fail "clock flavour: no instance $name or master $clock_flavour"
        }
        puts "ECO clock flavour: $name [[$inst getMaster] getName] -> $clock_flavour"
        replace_cell [get_cells $name] [lindex [get_lib_cells $clock_flavour] 0]
    }
    set ::eco_flavour_swaps [llength $clock_flavour_swaps]
    save_stage $output_stage
    foreach corner {SS FF} {
        set tag [string tolower $corner]
        set ::env(CORNER) $corner
        set ::env(EXTRACT_STAGE) $output_stage
        set ::env(SPEF_FILE) $build_dir/$output_stage.spef
        set ::env(REFERENCE_FILE) $report_dir/${output_stage}_signoff_view_reference_$tag.txt
        set ::env(PATH_REPORT) $report_dir/${output_stage}_signoff_view_$tag.rpt
        set ::env(PATH_PORTS) tx_ready
        if {[catch {exec openroad -no_init -exit $flow_dir/budget_reference.tcl >@ stdout 2>@ stderr} message]} {
            fail "the sign-off view session at $corner failed: $message"
        }
    }
    unset ::env(CORNER) ::env(PATH_REPORT) ::env(PATH_PORTS)
    return 1
}

source [file dirname [info script]]/eco.tcl
