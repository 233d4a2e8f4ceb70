# Rehearsal: a sticky flag of two partials ready in one cycle, set into the clamp bit of every later
# partial (tests/eco/clamp_collision/rtl.patch). The cone is mapped by hand onto cluster 02_01, at
# about 38 um by 19 um, next to the four ready registers and the output register.
#
#   r0 to r3 are the ready registers of lanes 0 to 3, whose QN nets give their complements
#   pair_free  = r0' r1' + r2' r3'            AO22
#   lanes_01   = r0 r1, lanes_23 = r2 r3      NOR2 on the complements
#   no_pair    = (r0 r1 + r2 r3)'             AOI22 with the other inputs tied high
#   two        = (pair_free no_pair)'         NAND2: two or more partials ready
#   collision  = reset_n (collision + two)    AOI21 of collision', two' and the reset, into the flop
#   psum_clamp = reset_n (clamp + collision)  OAI21 of the reset, collision' and the old D's complement
level bf_partition

# NEW NETS
net u_output.collision_pair_free
net u_output.collision_lanes_01
net u_output.collision_lanes_23
net u_output.collision_high
net u_output.collision_no_pair
net u_output.collision_two
net u_output.collision_two_n
net u_output.collision_d
net u_output.collision_n
net u_output.psum_clamp_d

# TWO OR MORE READY
connect spare_02_01_ao22_0/A1 _07641_
connect spare_02_01_ao22_0/A2 _07639_
connect spare_02_01_ao22_0/B1 _07640_
connect spare_02_01_ao22_0/B2 _07638_
connect spare_02_01_ao22_0/Y u_output.collision_pair_free
connect spare_02_01_nor2_0/A _07641_
connect spare_02_01_nor2_0/B _07639_
connect spare_02_01_nor2_0/Y u_output.collision_lanes_01
connect spare_02_01_nor2_1/A _07640_
connect spare_02_01_nor2_1/B _07638_
connect spare_02_01_nor2_1/Y u_output.collision_lanes_23
connect spare_02_01_tiehi_0/H u_output.collision_high
connect spare_02_01_aoi22_0/A1 u_output.collision_lanes_01
connect spare_02_01_aoi22_0/A2 u_output.collision_high
connect spare_02_01_aoi22_0/B1 u_output.collision_lanes_23
connect spare_02_01_aoi22_0/B2 u_output.collision_high
connect spare_02_01_aoi22_0/Y u_output.collision_no_pair
connect spare_02_01_nand2_0/A u_output.collision_pair_free
connect spare_02_01_nand2_0/B u_output.collision_no_pair
connect spare_02_01_nand2_0/Y u_output.collision_two
connect spare_02_01_inv_0/A u_output.collision_two
connect spare_02_01_inv_0/Y u_output.collision_two_n

# STICKY FLAG
# The reset is taken from net1079, a buffered copy next to the cluster, since the reset register's own
# output is on critical paths. The flop's clock is the nearest leaf of the free-running tree.
connect spare_02_01_aoi21_0/A1 u_output.collision_n
connect spare_02_01_aoi21_0/A2 u_output.collision_two_n
connect spare_02_01_aoi21_0/B net1079
connect spare_02_01_aoi21_0/Y u_output.collision_d
connect spare_02_01_sdfh_0/D u_output.collision_d
connect spare_02_01_sdfh_0/CLK clknet_leaf_23_clk
connect spare_02_01_sdfh_0/QN u_output.collision_n

# CLAMP BIT
# _39842_ is the complement of the old D, reset_n clamp, which fed the flop through the inverter _68018_.
connect spare_02_01_oai21_0/A1 net1079
connect spare_02_01_oai21_0/A2 u_output.collision_n
connect spare_02_01_oai21_0/B _39842_
connect spare_02_01_oai21_0/Y u_output.psum_clamp_d
connect u_output.psum_clamp$_SDFF_PP0_/D u_output.psum_clamp_d
