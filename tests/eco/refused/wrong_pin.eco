# refused: INVx1_ASAP7_75t_R has no pin B
level bf_partition
connect _68018_/B _39841_
