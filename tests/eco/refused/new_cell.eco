# refused: no cell spare_x9_nand2_0: the change needs a new cell
level bf_partition
net clamp_any
connect spare_x9_nand2_0/Y clamp_any
connect u_output.psum_clamp$_SDFF_PP0_/D clamp_any
