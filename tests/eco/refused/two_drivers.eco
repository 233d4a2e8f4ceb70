# refused: net _39841_ would have 2 drivers
level bf_partition
connect spare_02_01_inv_0/Y _39841_
