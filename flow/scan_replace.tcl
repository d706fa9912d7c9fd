source [file dirname [info script]]/common.tcl

open_stage floorplan
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_cell]

set scan_enable [$block findBTerm $scan_enable_port]
if {$scan_enable eq "NULL"} {
    fail "no port $scan_enable_port"
}
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
    set scan_enable_net [odb::dbNet_create $block $scan_enable_port]
    $scan_enable connect $scan_enable_net
}

# SWAP FLOPS
# Each flop keeps its name and nets. SI is tied to the flop's own QN until
# the chains are stitched by location after placement, to avoid a tie net
# with thousands of loads.
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $flop_cell} {
        lappend flops $inst
    }
}
foreach inst $flops {
    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable_net
    [$scan_flop findITerm SI] connect [dict get $nets QN]
}
puts "Scan replacement: [llength $flops] flops replaced by $scan_cell"

# CHECK
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [string match DFF* [$master getName]]} {
        incr plain
    }
}
if {$plain} {
    fail "$plain flops are not scan flops"
}

save_stage scan
