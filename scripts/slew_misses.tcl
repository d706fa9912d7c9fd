source [file dirname [info script]]/../flow/common.tcl

set mode $::env(MODE)
set limit_ps [expr {[info exists ::env(LIMIT_PS)] ? $::env(LIMIT_PS) : 110.0}]
set listed_file $::env(LISTED)
set spef $::env(SPEF)

proc finish {verdict message} {
    global level mode
    puts "slew-misses rrt_$level $mode: $message: $verdict"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# LISTED PINS
# One pin a line, as the pending row names it; # starts a comment.
if {![file exists $listed_file]} {
    finish FAIL "no list $listed_file"
}
set listed [dict create]
set handle [open $listed_file]
foreach line [split [read $handle] \n] {
    set line [string trim [regsub {#.*} $line {}]]
    if {$line ne ""} {
        dict set listed $line 1
    }
}
close $handle

# SIGN-OFF'S EXTRACTED TIMING AT SS
if {![file exists $spef]} {
    finish FAIL "no parasitics $spef"
}
open_stage final SS
read_constraints $::env(SDC_FILE)
read_spef $spef

# PINS OVER THE LIMIT
# A pin counts as a clock pin when its net carries a clock.
set over [dict create]
set clock_pins {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit_ps} continue
    set name [get_full_name $pin]
    dict set over $name $slew
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "is_clock == 1"]]} {
        lappend clock_pins $name
    }
}
foreach port [all_outputs] {
    set slew [get_property $port slew_max]
    if {$slew ne "" && $slew > $limit_ps} {
        dict set over [get_full_name $port] $slew
    }
}

# VERDICT
set problems 0
dict for {name slew} $over {
    set tag [expr {[dict exists $listed $name] ? "listed" : "not listed"}]
    if {$name in $clock_pins} {
        set tag "clock pin"
    }
    puts [format "%s %.1f ps (%s)" $name $slew $tag]
    if {$tag ne "listed"} {
        incr problems
    }
}
dict for {name -} $listed {
    if {![dict exists $over $name]} {
        puts "$name listed but not over $limit_ps ps"
        incr problems
    }
}
set summary [format "%d pins over %.0f ps at SS, %d listed, %d problems" [dict size $over] $limit_ps [dict size $listed] $problems]
finish [expr {$problems ? "FAIL" : "PASS"}] $summary
