# refused: _68018_/A is a pin of _68018_, which is no spare
level bf_partition
disconnect _68018_/A
