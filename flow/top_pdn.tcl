# The top's mesh, power only above M6. Sourced by pdn.tcl for the top alone, so that the partition's
# layout does not depend on it.
# M8 and M9 carry the four partitions' current from the bumps: 2.0 um is the widest strap the layer rule
# allows, and a 10 um pitch gives each net a fifth of each layer. With 1.6 um straps at 25 and 50 um the
# static drop read 8.31% against at most 1.6% (hds_top run 11).
# M6 to M7 and M8 to M9 cuts are spread to the deck's spacing, wider than the via rule's default.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.16 -extend_to_core_ring
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 2.0
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name partitions -macro -cells $partition_master -halo 0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
