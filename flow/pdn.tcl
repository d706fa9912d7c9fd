source [file dirname [info script]]/common.tcl

open_stage scan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# TOP GRID
if {$level eq "top"} {
    source [file dirname [info script]]/pdn_top.tcl
}

# MACRO GRIDS
# The core straps on M5 run over the macros, whose supply rails are on M4.
if {![info exists strapped_macros]} {
    set strapped_macros {}
}
set plain_macros [lmap master $macro_masters {
    expr {$master in $strapped_macros ? [continue] : $master}
}]
if {[llength $plain_macros]} {
    define_pdn_grid -name macros -macro -cells $plain_macros -voltage_domains CORE \
        -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
    add_pdn_connect -grid macros -layers {M4 M5}
}

# A narrow macro meets too few of the 5.4 um core straps, and the vias at
# those crossings carry all of its current. These macros get M5 straps of
# their own on a finer pitch, tied to their M4 rails and to the core's M6.
if {[llength $strapped_macros]} {
    define_pdn_grid -name strapped_macros -macro -cells $strapped_macros -voltage_domains CORE \
        -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
    add_pdn_stripe -grid strapped_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
    add_pdn_connect -grid strapped_macros -layers {M4 M5}
    add_pdn_connect -grid strapped_macros -layers {M5 M6}
}

pdngen

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $report_dir/power_grid_$net.rpt
}
check_supply_pins

save_stage pdn
