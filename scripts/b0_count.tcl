set design $::env(DESIGN)
set start_file $::env(START)
set final_file $::env(FINAL)
set budget_pct [expr {[info exists ::env(BUDGET_PCT)] ? $::env(BUDGET_PCT) : 3}]
set output_dir $::env(OUTPUT_DIR)
set tag "b0-count $design"

proc stop {reason} {
    global tag
    puts "$tag: FAIL, $reason"
    exit 1
}

file mkdir $output_dir
file delete $output_dir/changes.txt $output_dir/counts.txt
foreach file [list $start_file $final_file] {
    if {![file exists $file]} {
        stop "missing $file"
    }
}

# DATABASES
# Both databases carry their own technology and masters, so each is read
# into a database object of its own and no LEF is loaded.
proc open_block {file} {
    global design
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        stop "$file holds no block"
    }
    set block [$chip getBlock]
    if {[$block getName] ne $design} {
        stop "$file holds [$block getName], not $design"
    }
    return $block
}

# CENSUS
# Fill and decap (LEF class CORE SPACER), taps and end caps are physical
# only, and the ECO removes and places the fill again, so they are left out
# of every count.
proc physical_only {master} {
    set type [$master getType]
    return [expr {[string match CORE_SPACER* $type] || [string match CORE_WELLTAP* $type]
        || [string match ENDCAP* $type]}]
}

proc census {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[physical_only $master]} continue
        dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient] \
            [$master isBlock]]
    }
    return $cells
}

# Drivers of clock nets in the start database: clock buffers, inverters
# and clock gates.
proc clock_cells {block} {
    set cells [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set cells [[$iterm getInst] getName] 1
            }
        }
    }
    return $cells
}

set start_block [open_block $start_file]
set before [census $start_block]
set clock_tree [clock_cells $start_block]
set final_block [open_block $final_file]
set after [census $final_block]
set instances [dict size $before]
if {$instances == 0} {
    stop "no counted instance in $start_file"
}

# CHANGES
set changes {}
set added 0
set removed 0
set resized 0
set moved 0
set changed 0
set frozen_touched {}
dict for {name record} $after {
    if {![dict exists $before $name]} {
        incr added
        incr changed
        lappend changes "added $name [lindex $record 0]"
    }
}
dict for {name record} $before {
    lassign $record master x y orient is_macro
    if {![dict exists $after $name]} {
        incr removed
        incr changed
        lappend changes "removed $name $master"
        set kind removed
    } else {
        lassign [dict get $after $name] new_master new_x new_y new_orient
        set is_resized [expr {$new_master ne $master}]
        set is_moved [expr {$new_x != $x || $new_y != $y || $new_orient ne $orient}]
        if {!$is_resized && !$is_moved} continue
        incr changed
        set kind {}
        if {$is_resized} {
            incr resized
            lappend kind resized
            lappend changes "resized $name $master $new_master"
        }
        if {$is_moved} {
            incr moved
            lappend kind moved
            lappend changes [format "moved %s %.3f %.3f %s to %.3f %.3f %s" $name \
                [expr {$x / 1000.0}] [expr {$y / 1000.0}] $orient \
                [expr {$new_x / 1000.0}] [expr {$new_y / 1000.0}] $new_orient]
        }
    }
    if {$is_macro || [dict exists $clock_tree $name]} {
        lappend frozen_touched "$name [join $kind { and }]"
    }
}

set handle [open $output_dir/changes.txt w]
foreach line $changes {
    puts $handle $line
}
close $handle

# VERDICT
# An instance both resized and moved counts once.
set share [expr {100.0 * $changed / $instances}]
set handle [open $output_dir/counts.txt w]
puts $handle "instances $instances added $added removed $removed resized $resized moved $moved changed $changed frozen_touched [llength $frozen_touched]"
close $handle
set line [format "%s: %d instances, %d added, %d removed, %d resized, %d moved, %d changed, %.2f%% of %s%% budget" \
    $tag $instances $added $removed $resized $moved $changed $share $budget_pct]
if {[llength $frozen_touched]} {
    puts "$line: FAIL, [llength $frozen_touched] macros or clock tree cells changed, first [lrange $frozen_touched 0 4]"
    exit 1
}
if {$share > $budget_pct} {
    puts "$line: FAIL"
    exit 1
}
puts "$line: PASS"
