place-1: first placement and global route
=========================================

Netlist of syn-1 (commit 9fa2c05), flow of commit ef374ba, 8 threads.

The die was sized to 158.976 x 254.340 um (1.6 to 1) from the synthesized netlist; the floorplan database
read 47.96% starting utilization (scan flops, clock gates and taps in) and placement 48.47%. The placer
found the data-flow structure without guides: lanes east of the query SRAMs, the tree and accumulator in
the middle, the selection between the estimate and sorter columns. The top and bottom 50 to 70 um of the
lane region stayed empty.

=================================  ====================================================
Figure                             place-1
=================================  ====================================================
worst setup slack at SS            +25.8 ps, TNS 0 (query SRAM a1 to a lane product)
next paths                         +32.9 ps (lane aligned stage), +35.2 ps (tree sum)
standard cells                     41,087 and 4,572 taps and end cells
SLVT share                         5.9% (2,442 cells)
scan chains                        16 of 599 to 600 flops and a ring chain of 103
SRAM input hold at FF, ideal       0 of 1,608 pins missing
global-route overflow              M2 to M5 0, M6 4, M7 0 within the kept tracks
M7 resource                        0.665 of the open layer, for 0.667 of the tracks kept
=================================  ====================================================

The router takes exactly one track for each one-track blockage on M7: the resource ratio matches the share
of kept tracks. The SRAM input hold needs that the design review estimated (1,000 to 1,700 delay cells)
did not appear at this stage, since each flop's QN passes an inverter before the SRAM pin; the clock tree
stage later added 2,620 hold cells in all (run signoff-2).

After this run the RTL grew to 9,962 flops (syn-1 fix), more than 16 chains of 600 hold, so the scan
ports were widened to 18 chains (commit 6bca5a5).
