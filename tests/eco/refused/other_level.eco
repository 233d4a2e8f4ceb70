# refused: this is the layout of bf_partition
level whitby_bf
connect _68018_/A _39841_
