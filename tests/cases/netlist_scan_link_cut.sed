# the first scan flop of the netlist on a chain with its scan input left open; the spares'
# scan inputs sit on their groups' tie nets (spare_g*), which no chain uses, and are passed over
0,/\.SCD([^s)][^)]*)/s//.SCD()/
