# deliberate test input: one spare flop leaves its cluster, and the tie cell of another cluster drives nothing
/- spare_r03c01_flop_0 /s/( [0-9]* [0-9]* )/( 5022 150120 )/
/- spare_r05c02_low /s/( spare_r05c02_tie L )//
