# refused: new net spare_fix is given no pin
level bf_partition
net spare_fix
connect spare_02_01_inv_0/A _39841_
