run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
s1,da33d0f,bf_partition,synthesis,-70.9,-5201,,,,8135,35919,ideal clocks and fan-out wires; the synthesis estimate of the layout meets 740.7 ps by 3 ps; SLVT 9.7%
s1,53d4b3a,whitby_bf,synthesis,-70.0,-2478,,,,7283,10909,partitions as black boxes; counts include 4 partitions and 4 tables; SLVT 3.3%
p1,10b82ab,bf_partition,placement,-23.5,-102.3,16.1,0,,9014,35919,utilisation 62.9%; die 82.08 x 181.44 um
p1,10b82ab,whitby_bf,placement,-89.8,-483.2,-10.1,0,,67467,10909,utilisation 73.7% with partitions and tables; die 434.59 x 213.84 um
p2,5223c2a,bf_partition,placement,-23.5,-102.3,16.1,0,,9014,35919,unchanged netlist
p2,5223c2a,whitby_bf,placement,-14.0,-33.3,-10.1,0,,67502,10913,dwell count increment and seed saturation flags registered
