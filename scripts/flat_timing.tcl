set mode $::env(MODE)
set corner $::env(CORNER)
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set signoff_root [expr {[info exists ::env(SIGNOFF_OUT)] ? $::env(SIGNOFF_OUT) : "$build_root/signoff"}]
# FLAT_REVISION=b0 times the B0 databases (BUILD_ROOT=build/b0) with the B0
# constraints and the parasitics and records of the B0 sign-off runs.
set revision [expr {[info exists ::env(FLAT_REVISION)] ? $::env(FLAT_REVISION) : "a0"}]
if {$revision ni {a0 b0}} {
    puts "FAIL: FLAT_REVISION is $revision, not a0 or b0"
    exit 1
}
set suffix [expr {$revision eq "b0" ? "_b0" : ""}]
set top [expr {[info exists ::env(FLAT_TOP)] ? $::env(FLAT_TOP) : "rrt_top"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$build_root/flat_timing"}]
file mkdir $report_dir
set tag ${mode}_[string tolower $corner]
set failures {}

proc problem {message} {
    global failures
    lappend failures $message
    puts "FAIL: $message"
}

# A level's file, unless the environment names another one (FLAT_NETLIST_rrt_nack, FLAT_SPEF_rrt_nack).
proc level_file {kind design default} {
    set key FLAT_${kind}_$design
    return [expr {[info exists ::env($key)] ? $::env($key) : $default}]
}

proc finish {} {
    global failures top tag suffix
    if {[llength $failures]} {
        puts "flat_timing $top$suffix $tag: FAIL ([llength $failures] problems)"
        exit 1
    }
    puts "flat_timing $top$suffix $tag: PASS"
    exit 0
}

# LIBRARIES
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
# Where the kit ships a group in two releases (SIMPLE RVT at FF), the
# older one is read, as the flow (stdcell_libs in flow/common.tcl) and
# sign-off read it: its cells match the other corners' release. Until
# release 1.0 this script read the newer one (250407), so its FF figures
# timed RVT cells of the SIMPLE group on other tables than sign-off.
set libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]]
        if {[llength $found]} {
            lappend libs [lindex $found 0]
        }
    }
    set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]]
    if {[llength $found]} {
        lappend libs [lindex $found 0]
    }
}
if {[llength $libs] != 15} {
    problem "expected 15 standard cell libraries at $corner, found [llength $libs]"
    finish
}
set sram_masters {fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeregfile_64x64}
foreach master $sram_masters {
    lappend libs $lib_dir/$master.lib
}
suppress_msg 1212
foreach lib $libs {
    read_liberty $lib
}

# NETLISTS
# The partitions' netlists define the modules that the top instantiates,
# so linking the top times every path across the partition ports.
set levels [expr {$top eq "rrt_top" ? {rrt_slice rrt_nack rrt_top} : [list $top]}]
foreach design $levels {
    set netlist [level_file NETLIST $design $build_root/$design/final.v]
    if {![file exists $netlist]} {
        problem "no netlist $netlist"
        finish
    }
    read_verilog $netlist
}
if {![link_design $top]} {
    problem "$top does not link"
    finish
}

proc spef_nets {file wanted} {
    set handle [open $file]
    set names {}
    set nets {}
    set section ""
    set keep 0
    while {[gets $handle line] >= 0} {
        set line [string trim $line]
        if {$line eq ""} continue
        switch -glob -- $line {
            "\*NAME_MAP" { set section map; continue }
            "\*D_NET *" {
                set section net
                set net [string map {\\ {}} [spef_name [lindex $line 1] $names]]
                set keep [dict exists $wanted $net]
                if {$keep} {
                    dict set nets $net {conn {} caps {} res {}}
                }
                continue
            }
            "\*CONN" - "\*CAP" - "\*RES" { set part [string tolower [string range $line 1 end]]; continue }
            "\*END" { set keep 0; continue }
            "\*PORTS" - "\*POWER_NETS" - "\*GROUND_NETS" { set section other; continue }
        }
        if {$section eq "map"} {
            if {[string index $line 0] eq "*"} {
                dict set names [lindex $line 0] [lindex $line 1]
            }
            continue
        }
        if {!$keep} continue
        set fields [split [regsub -all {\s+} $line " "] " "]
        switch $part {
            conn {
                dict with nets $net {
                    lappend conn [list [lindex $fields 0] [spef_name [lindex $fields 1] $names] [lindex $fields 2]]
                }
            }
            cap {
                dict with nets $net {
                    lappend caps [list [lmap node [lrange $fields 1 end-1] { spef_name $node $names }] [lindex $fields end]]
                }
            }
            res {
                dict with nets $net {
                    lappend res [list [spef_name [lindex $fields 1] $names] [spef_name [lindex $fields 2] $names] [lindex $fields 3]]
                }
            }
        }
    }
    close $handle
    return $nets
}

# A SPEF name with its name-map index resolved and escapes removed.
proc spef_name {token names} {
    set pin ""
    if {[regexp {^(\*\d+)(:.*)?$} $token -> index pin]} {
        set token [expr {[dict exists $names $index] ? [dict get $names $index] : $index}]
    } elseif {[regexp {^(.*[^\\])(:[^:]+)$} $token -> token pin]} {
    }
    return [string map {\\ {}} $token]$pin
}

proc spef_escape {name} {
    return [regsub -all {([][$.])} $name {\\\1}]
}

proc write_boundary_spef {file top_spef partition_spefs copies} {
    # Top nets on partition pins, and the port nets each partition needs.
    set top_wanted {}
    set junctions {}
    foreach instance $copies {
        set name [get_full_name $instance]
        foreach pin [get_pins -quiet $name/*] {
            set net [get_nets -quiet -of_objects $pin]
            if {![llength $net]} continue
            set port [lindex [split [get_full_name $pin] /] end]
            dict set top_wanted [get_full_name $net] 1
            dict lappend junctions [get_full_name $net] [list $name $port [get_property $instance ref_name]]
        }
    }
    set top_nets [spef_nets $top_spef $top_wanted]
    set partition_nets {}
    foreach {design spef} $partition_spefs {
        set wanted {}
        foreach {net list} $junctions {
            foreach junction $list {
                if {[lindex $junction 2] eq $design} {
                    dict set wanted [lindex $junction 1] 1
                }
            }
        }
        dict set partition_nets $design [spef_nets $spef $wanted]
    }

    set handle [open $file w]
    puts $handle "*SPEF \"ieee 1481-1999\"\n*DESIGN \"[current_design]\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"flat_timing.tcl\"\n*VERSION \"\""
    puts $handle "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
    puts $handle "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
    set written 0
    dict for {net list} $junctions {
        if {![dict exists $top_nets $net]} continue
        set escaped [spef_escape $net]
        set pins {}
        set caps {}
        set resistors {}
        set nodes {}
        set junction_nodes {}
        set next 1000000
        foreach junction $list {
            lassign $junction instance port design
            dict set junction_nodes "$instance:$port" $escaped:[incr next]
        }
        # top half
        set top [dict get $top_nets $net]
        foreach entry [dict get $top conn] {
            lassign $entry kind node direction
            if {[dict exists $junction_nodes $node]} continue
            dict set pins $node $direction
        }
        foreach entry [dict get $top res] {
            lassign $entry from to value
            foreach side {from to} {
                set node [set $side]
                if {[dict exists $junction_nodes $node]} {
                    set $side [dict get $junction_nodes $node]
                } elseif {[string equal -length [string length $net:] $net: $node] && ![dict exists $pins $node]} {
                    set $side $escaped:[string range $node [string length $net:] end]
                } else {
                    set $side [spef_escape_pin $node]
                }
                dict set nodes [set $side] 1
            }
            lappend resistors [list $from $to $value]
        }
        foreach entry [dict get $top caps] {
            lassign $entry members value
            foreach node $members {
                set mapped [boundary_node $node $net $escaped $junction_nodes $pins]
                if {[dict exists $nodes $mapped]} {
                    if {![dict exists $caps $mapped]} { dict set caps $mapped 0.0 }
                    dict set caps $mapped [expr {[dict get $caps $mapped] + $value}]
                    break
                }
            }
        }
        # partition halves
        set complete 1
        foreach junction $list {
            lassign $junction instance port design
            set inner [dict get $partition_nets $design]
            if {![dict exists $inner $port]} {
                set complete 0
                continue
            }
            set half [dict get $inner $port]
            set offset [expr {$next + 1000000 * ([lsearch -exact $list $junction] + 1)}]
            set local {}
            foreach entry [dict get $half conn] {
                lassign $entry kind node direction
                if {$kind eq "*I"} {
                    dict set pins $instance/$node $direction
                }
            }
            foreach entry [dict get $half res] {
                lassign $entry from to value
                foreach side {from to} {
                    set node [set $side]
                    if {$node eq $port} {
                        set $side [dict get $junction_nodes "$instance:$port"]
                    } elseif {[string equal -length [string length $port:] $port: $node]} {
                        set $side $escaped:[expr {$offset + [string range $node [string length $port:] end]}]
                    } else {
                        set $side [spef_escape_pin $instance/$node]
                    }
                    dict set nodes [set $side] 1
                    dict set local $node [set $side]
                }
                lappend resistors [list $from $to $value]
            }
            foreach entry [dict get $half caps] {
                lassign $entry members value
                foreach node $members {
                    if {[dict exists $local $node]} {
                        set mapped [dict get $local $node]
                        if {![dict exists $caps $mapped]} { dict set caps $mapped 0.0 }
                        dict set caps $mapped [expr {[dict get $caps $mapped] + $value}]
                        break
                    }
                }
            }
        }
        if {!$complete} continue
        set total 0.0
        dict for {node value} $caps {
            set total [expr {$total + $value}]
        }
        puts $handle "*D_NET $escaped $total\n*CONN"
        dict for {node direction} $pins {
            set kind [expr {[string first : $node] < 0 ? "*P" : "*I"}]
            puts $handle "$kind [spef_escape_pin $node] $direction"
        }
        puts $handle "*CAP"
        set index 0
        dict for {node value} $caps {
            puts $handle "[incr index] $node $value"
        }
        puts $handle "*RES"
        set index 0
        foreach resistor $resistors {
            puts $handle "[incr index] [join $resistor { }]"
        }
        puts $handle "*END\n"
        incr written
    }
    close $handle
    return $written
}

# A pin as SPEF writes it: instance path, then the pin after the delimiter.
proc spef_escape_pin {node} {
    set colon [string last : $node]
    if {$colon < 0} {
        return [spef_escape $node]
    }
    return "[spef_escape [string range $node 0 [expr {$colon - 1}]]]:[string range $node [expr {$colon + 1}] end]"
}

proc boundary_node {node net escaped junction_nodes pins} {
    if {[dict exists $junction_nodes $node]} {
        return [dict get $junction_nodes $node]
    }
    if {[string equal -length [string length $net:] $net: $node] && ![dict exists $pins $node]} {
        return $escaped:[string range $node [string length $net:] end]
    }
    return [spef_escape_pin $node]
}

# PARASITICS
# Each copy of a partition is annotated from the partition's own SPEF.
# Every read is kept in order in parasitic_reads, so that the whole
# annotation can be read again after the constraints.
set partition_instances {}
set partition_spefs {}
set parasitic_reads {}
foreach design $levels {
    set spef [level_file SPEF $design $signoff_root/$design$suffix/parasitics/$corner.spef]
    set copies [expr {$design eq $top ? {} : [get_cells -quiet -filter "ref_name == $design" *]}]
    if {$design ne $top && ![llength $copies]} {
        problem "$top has no instance of $design"
    }
    lappend partition_instances {*}$copies
    if {![file exists $spef]} {
        problem "no parasitics $spef"
    } elseif {$design eq $top} {
        lappend parasitic_reads [list read_spef $spef]
    } else {
        foreach instance $copies {
            lappend parasitic_reads [list read_spef -path [get_full_name $instance] $spef]
        }
        lappend partition_spefs $design $spef
    }
}
foreach command $parasitic_reads {
    {*}$command
}

# BOUNDARY NETS
# OpenSTA keeps a boundary net's two SPEF halves apart: the top's network
# ends at the partition pin and the partition's starts at its port, so the
# driver finds neither and the net is timed with pin loads only. Each such
# net is joined here into one network under the top net's name, with the
# partition pin as an internal node. Coupling caps are grounded, as
# read_spef does anyway.
if {[llength $partition_instances]} {
    set boundary_spef $report_dir/boundary_$tag.spef
    set joined [write_boundary_spef $boundary_spef \
        [level_file SPEF $top $signoff_root/$top$suffix/parasitics/$corner.spef] $partition_spefs $partition_instances]
    puts "boundary nets joined: $joined"
    lappend parasitic_reads [list read_spef $boundary_spef]
    read_spef $boundary_spef
}

# CONSTRAINTS
# As in sign-off, the constraints are read after the parasitics, so that
# at_mean_arrival picks its reference register on the extracted clock
# network. The SDC's set_load is timed wrongly until the parasitics are
# read again, so every read above is repeated after it, in the same order.
set ::clock_tree_built 1
set sdc constraints/${top}_$mode$suffix.sdc

# BUDGET REFERENCE
# The top's port budgets count from the mean clock arrival at the top's own
# registers: sign-off reads the partitions and SRAMs as macros, which are no
# sinks of the top's tree. In this netlist the partitions' registers are
# registers too, and at_mean_arrival would count them (in run top-r7 the
# chosen register's clock reached 583.9 ps at SS, against 558.2 ps for
# sign-off's). The top's constraints take, from budget_reference, the
# register that sign-off chose for each clock, as its record of the same
# layout, mode and corner names it. A record that is missing, or that names
# no register or more than one for a clock, fails the check.
if {[llength $partition_instances]} {
    set record $signoff_root/$top$suffix/timing/$mode/$corner/sta.tsv
    if {![file exists $record]} {
        problem "no sign-off record $record to take the budget reference from"
        finish
    }
    set references {}
    set handle [open $record]
    while {[gets $handle line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "sdc" || [lsearch -exact $fields -reference_pin] < 0} continue
        set clock [lindex $fields [lsearch -glob $fields clocks:*]]
        set pin [lindex $fields [expr {[lsearch -exact $fields -reference_pin] + 1}]]
        if {![string match clocks:* $clock] || ![string match pins:* $pin]} {
            problem "unparsed reference line in $record: $line"
            continue
        }
        dict set references [string range $clock 7 end] [string range $pin 5 end] 1
    }
    close $handle
    if {![dict size $references]} {
        problem "$record names no reference register"
        finish
    }
    dict for {clock pins} $references {
        if {[dict size $pins] != 1} {
            problem "$record names [dict size $pins] reference registers for $clock: [dict keys $pins]"
            continue
        }
        set pin [lindex [dict keys $pins] 0]
        set instance [file dirname $pin]
        if {[llength [get_pins -quiet $pin]] != 1} {
            problem "reference register pin $pin of $clock is not in the netlist"
            continue
        }
        foreach copy $partition_instances {
            if {[string match [get_full_name $copy]/* $pin]} {
                problem "reference register pin $pin of $clock lies inside partition [get_full_name $copy]"
            }
        }
        set ::budget_reference($clock) $pin
        puts "budget reference of $clock: $pin (from $record)"
    }
    if {[llength $failures]} {
        finish
    }
}
if {![file exists $sdc]} {
    problem "no constraints $sdc"
    finish
}
read_sdc $sdc
# at_mean_arrival times the design while the constraints are read, as it
# does in sign-off; with the reference named above nothing does, and
# parasitics read a second time onto nets that were never timed are added
# to the first reading. The design is timed here in its place.
sta::worst_slack_cmd max
foreach command $parasitic_reads {
    {*}$command
}

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# would leave every gated register untimed in shift. The case analysis
# moves from the scan_en port to the scan flops' SE pins, and the gates,
# open in shift anyway, are timed as buffers of the clock. The enable is
# static through the shift, so paths from it are not timed.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
    set scan_enables {}
    foreach pin [get_pins -of_objects [get_cells -hierarchical -quiet -filter "ref_name =~ SDFH*" *]] {
        if {[string match */SE [get_full_name $pin]]} {
            lappend scan_enables $pin
        }
    }
    if {![llength $scan_enables]} {
        problem "no scan flop SE pins"
    } else {
        set_case_analysis 1 $scan_enables
    }
}

# The SRAM views are typical only, so they take twice the cell derate, as
# in each partition's own constraints.
set sram_cells [get_lib_cells -quiet [lmap master $sram_masters { string cat */$master }]]
if {[llength $sram_cells]} {
    set_timing_derate -early -cell_delay 0.90 $sram_cells
    set_timing_derate -late -cell_delay 1.10 $sram_cells
}

# ANNOTATION
set annotation $report_dir/annotation_$tag.rpt
report_parasitic_annotation -report_unannotated > $annotation
set handle [open $annotation]
set text [read $handle]
close $handle
# An input port that nothing reads has no wire, so no SPEF entry; such a
# driver is listed and left out of the count. Any other driver without
# parasitics fails.
proc has_loads {name} {
    # OpenSTA's name patterns know only * and ?, so brackets stand as they are.
    if {[llength [get_ports -quiet $name]]} {
        # A port's net carries the port's name in these netlists.
        set net [get_nets -quiet $name]
    } elseif {[llength [get_pins -quiet $name]]} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } else {
        return 1
    }
    if {![llength $net]} {
        return 0
    }
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] in {input inout}} {
            return 1
        }
    }
    # A net that only drives an output port is loaded too. A lookup that
    # fails counts the driver as loaded, so that it fails the check.
    if {[catch {get_ports -quiet -of_objects $net} ports]} {
        return 1
    }
    foreach port $ports {
        if {[get_property $port direction] eq "output"} {
            return 1
        }
    }
    return 0
}
# A driver still listed as partially annotated sits on a boundary net
# that was not joined, which OpenSTA times with pin loads only.
if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    problem "no count of partially annotated drivers in $annotation"
} else {
    set text [string range $text 0 [expr {[string first "Found $partial partially" $text] - 1}]]
    if {$partial > 0} {
        problem "$partial partially annotated drivers, see $annotation"
    }
}
if {![regexp {Found (\d+) unannotated drivers\.?\s*\n(.*)$} $text -> unannotated listed]} {
    problem "no count of unannotated drivers in $annotation"
} else {
    set names [regexp -all -inline {\S+} $listed]
    if {[llength $names] != $unannotated} {
        problem "$annotation counts $unannotated unannotated drivers and lists [llength $names]"
    }
    set unloaded {}
    set missing {}
    foreach name $names {
        if {[has_loads $name]} {
            lappend missing $name
        } else {
            lappend unloaded $name
        }
    }
    puts "unannotated drivers with no load (unread inputs): [llength $unloaded]"
    if {[llength $missing]} {
        problem "[llength $missing] drivers without parasitics, see $annotation: [lrange $missing 0 4]"
    }
}

# CONSTRAINED ENDPOINTS
# In shift the clock gates' SE pins hold the static enable and are left
# out. Any other line of the report fails.
set unconstrained $report_dir/check_setup_$tag.rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $unconstrained
set handle [open $unconstrained]
set lines [split [string trim [read $handle]] \n]
close $handle
set remaining {}
foreach line $lines {
    set name [string trim $line]
    if {$mode eq "shift" && [regexp {^(.*)/SE$} $name -> instance]} {
        set cell [get_cells -quiet $instance]
        if {[llength $cell] && [string match ICG* [get_property $cell ref_name]]} continue
    }
    if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $name]} continue
    if {$name ne ""} {
        lappend remaining $name
    }
}
if {[llength $remaining]} {
    problem "[llength $remaining] lines of unconstrained endpoints or unclocked registers, see $unconstrained"
}

# SLACK
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
puts [format "%-6s %-3s setup WNS %8.1f ps TNS %10.1f ps   hold WNS %8.1f ps TNS %10.1f ps" \
    $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
if {$setup_wns < 0} {
    problem [format "setup WNS %.1f ps" $setup_wns]
}
if {$hold_wns < 0} {
    problem [format "hold WNS %.1f ps" $hold_wns]
}

# PARTITION BOUNDARIES
# Worst paths into and out of each partition copy. A copy with no timed
# path across its ports means the hierarchy did not link as intended.
set boundary $report_dir/boundary_$tag.rpt
set handle [open $boundary w]
foreach instance $partition_instances {
    set name [get_full_name $instance]
    foreach direction {input output} {
        set pins {}
        foreach pin [get_pins -quiet $name/*] {
            if {[get_property $pin direction] eq $direction && ![string match */clk_* [get_full_name $pin]]} {
                lappend pins $pin
            }
        }
        foreach delay {max min} {
            set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
            if {![llength $paths]} {
                problem "no timed $delay path through the ${direction}s of $name"
                continue
            }
            set slack [get_property [lindex $paths 0] slack]
            puts $handle [format "%-10s %-7s %-4s %8.1f ps  %s -> %s" $name $direction $delay $slack \
                [get_full_name [get_property [lindex $paths 0] startpoint]] \
                [get_full_name [get_property [lindex $paths 0] endpoint]]]
        }
    }
}
close $handle
if {[llength $partition_instances]} {
    puts [exec cat $boundary]
}

set paths $report_dir/paths_$tag.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap} -digits 1 > $paths
report_checks -path_delay min -group_path_count 10 -digits 1 >> $paths
puts "paths in $paths"

# TX_READY'S CLOCK PATHS
# The worst setup and hold paths from the top's tx_ready into the NACK
# partition, with both clock paths expanded cell by cell: the top's tree
# to the partition's clock pin, the boundary net behind it and the
# partition's own tree, for setting beside the view's single latency.
if {[llength [get_ports -quiet tx_ready]] && [llength $partition_instances]} {
    set tx_paths $report_dir/tx_ready_$tag.rpt
    report_checks -from [get_ports tx_ready] -path_delay max -format full_clock_expanded \
        -fields {cap slew input_pins} -digits 2 > $tx_paths
    report_checks -from [get_ports tx_ready] -path_delay min -format full_clock_expanded \
        -fields {cap slew input_pins} -digits 2 >> $tx_paths
    puts "tx_ready paths in $tx_paths"
}
finish
