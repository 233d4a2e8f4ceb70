# refused: 'resize' changes a cell
level bf_partition
resize _68018_ INVx2_ASAP7_75t_R
