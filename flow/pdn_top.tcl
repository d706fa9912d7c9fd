# The deck wants 45 nm between V6 cuts and pdngen packs them at 34 nm, and
# the M8 to M9 array needs its own pitch, so both connections set one.
# At pitches of 10.8 um on M7 and 21.6 um on M8 and M9, sign-off read 4.0%
# of drop on VDD and 3.6% on VSS at the slices (run top-r1, limit 2%), so
# the pitches are halved: each partition's M6 pins are fed every 5.4 um.
# Sign-off draws a partition's current at the middle of its M6 pins. With
# M8 and M9 on 10.8 um, about half of the 17.2 mV at u_slice_3 in run top-r2
# was lost in M8 between the bump's strap and that line, 12 um away. M8 and
# M9 are therefore on the 5.4 um pitch of M7. The LEF limits them to 2 um in
# width and wants 1.0 um of spacing beside straps over 1 um wide.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 4.0
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

define_pdn_grid -name partitions -macro -cells $partitions -voltage_domains CORE \
    -halo [list $partition_halo $partition_halo $partition_halo $partition_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
