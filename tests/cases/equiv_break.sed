# The first two-input AND of the netlist becomes an OR, with the same pins.
0,/ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /
