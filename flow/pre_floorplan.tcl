# SIZING BEFORE PLACEMENT
# Synthesis has already sized the netlist against its own estimate of the wires. The stock floorplan step would
# size it again with no wires at all, which on the first netlist swapped some 2,000 cells to LVT and SLVT and
# enlarged 3,900 more for three endpoints that placement meets anyway. That step is given a margin it already meets.
set ::env(SETUP_SLACK_MARGIN) -300
