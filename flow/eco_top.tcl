# The top's ECO stage: the partitions' stage, with the router's stop on a
# pin without an access point (DRT-1231) read in the form that this
# OpenROAD prints: "Pin INST/PIN does not have access point". The stage's
# own retry reads only the form "... for INST/PIN", so run top-r5's ECO
# stage stopped in its third routing iteration, on the D pin of
# u_rx0.head[36], a register whose net the ECO had not touched.
#
# Here the route command retries by itself: the wires of each named pin's
# net are taken out, and the route runs again, at most three times. A stop
# of any other kind, or on a pin that cannot be found or whose net has no
# wires left, goes on to the stage as it came. The partitions' stages, which met no such stop, keep
# the stage unchanged, so that their routed databases still stand.
rename detailed_route detailed_route_once
proc detailed_route {args} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        if {![catch {detailed_route_once {*}$args} message options]} {
            return
        }
        set pins [regexp -all -inline {Pin (\S+)/([^\s/]+) does not have access point} $message]
        if {![llength $pins]} {
            return -options $options $message
        }
        set freed {}
        foreach {match inst_name pin_name} $pins {
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} continue
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            set wire [$net getWire]
            if {$wire eq "NULL"} continue
            odb::dbWire_destroy $wire
            lappend freed [$net getName]
        }
        if {![llength $freed]} {
            return -options $options $message
        }
        puts "ECO route attempt $attempt stopped on DRT-1231; routed again with the wires of [join $freed {, }] taken out"
    }
    error "detailed routing after the ECO stopped three times on DRT-1231"
}
source [file dirname [info script]]/eco.tcl
