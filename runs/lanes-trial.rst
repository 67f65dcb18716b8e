trial-64 and trial-32: lane count
=================================

Commit 6bca5a5, ``make synth LANES=64`` and ``make synth LANES=32`` into their own folders, slow corner,
LVT and RVT cells, flops mapped to DFFHQNx1 ahead of the scan swap.

=====  ===============  ==========================  =====  ===================
LANES  Standard cells   Standard cell area (um2)    Flops  Cycles per estimate
=====  ===============  ==========================  =====  ===================
64     38,867           5,908.5                     9,962  16
32     29,470           4,598.4                     8,280  32
=====  ===============  ==========================  =====  ===================

The first placement (run place-1) added 2,393 cells of repair and scan buffering and 4,572 tap and end
cells to the 64-lane netlist, and the clock tree and hold repair later added about 7,700 more (run
signoff-2: 48,858 standard cells and 4,570 taps). The same additions would put the 32-lane netlist near 38,000 placed cells.
64 lanes come nearest the planned 50,000 placed cells, so LANES stays 64.
