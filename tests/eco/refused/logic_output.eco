# refused: _68018_/Y is a pin of _68018_, which is no spare
level bf_partition
connect _68018_/Y _39841_
