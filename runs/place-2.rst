place-2: M7 overflow at the query stacks' inner edges
=====================================================

Question
--------

The first global route of the placement (``make groute m7-overflow``, the route
that judges placement ideas) showed 3 M7 gcell edges over the kept tracks,
beside the a0/b0 query SRAM boundary. Why do routes crowd there, and what in
the floorplan removes it?

Runs
----

* before: the layout of commit a7ff135 (the signed-off layout of signoff-4),
  first global route ``build/pnr/3_groute`` rebuilt by make.
* after (place-2): commit of this record, RTL of 9c5cfa7, with
  ``flow/crossings.tcl`` in the floorplan. Synthesis, floorplan, placement and
  the first global route, eight threads.

Diagnosis
---------

The congestion report of the first route named three M7 gcell edges over
capacity, at x 35.3 to 46.2 um and y 205.2 to 206.9 um: within 11 um of the
query SRAMs' pin face (x 35.41 um) and on the line between a0 (bottom at
205.920 um) and b0 (top at 205.800 um).

The route guides name 118 nets with M7 guides in the box x 34 to 48 um,
y 204.5 to 207.5 um:

============================================  =====
Nets, by their pins                           Count
============================================  =====
write data, ``wd_in`` of both a0 and b0       55
read data, ``rd_out`` of a0 or b0             38
key bits, input buffer to lane key register   21
other                                         4
============================================  =====

The cause is the stack's data sharing. a0 and b0 are the low banks of query
pairs A and B. They take the same write word, so each of the 256 write-data
nets runs from b0's write port (y 174.0 to 186.3 um) to a0's (y 225.4 to
237.7 um), about 51 um, past the inner edge. Their read ports face each other
across the inner edge (a0's at y 205.9 to 218.2 um, b0's at y 193.5 to
205.8 um), so read bit i of a0 and of b0 lie 0.096 * i + 0.12 um apart, and
all 256 read pairs, whose multiplexers sit between them, nest across the
same line. The placement put the cells at 50 to 61% density in the 5 um bins
of that corner, and the top edge of the placed cells lay on the inner edge:
the read multiplexers and the lane key registers of clusters 0 and 1 sat
where the crossings run, and their pin access took the vertical tracks on M3,
leaving M5 and M7 to the crossings. The M7 reservation keeps two tracks in
three. The same structure stands at the b1/a1 edge, where the first route was
just under capacity.

The key pins lie behind the SRAMs on M6 over the stack's height, and the gap
between a0 and b0 (0.12 um) carries no route; neither is the cause.

Fix
---

``flow/crossings.tcl`` puts a partial placement blockage in front of each
stack's inner edge, found by query from the SRAMs' read-data pins: as high
as both read ports (24.7 um), from the end caps of the rows beside the stack
to 12 um from the pin face, with a cell density of at most 30%. The end caps
stay outside it, since the legalizer refuses fixed cells under a partial
blockage. With the placer's target density of 60%, the placement leaves the
windows nearly empty (0 to 2% in the 5 um bins), the multiplexers sit just
east of them, and the crossings keep the vertical tracks. The router's layer
adjustments and the reserved tracks are unchanged.

Result
------

=========================================  ==========  ==========
First global route                          before      place-2
=========================================  ==========  ==========
M7 overflow (gcell edges, kept tracks)      3           0
M3 overflow                                 4           2
M5 overflow                                 1           0
all layers                                  8           2
worst setup slack after placement, SS       +21.8 ps    +25.4 ps
standard cells after placement              41,926      41,820
=========================================  ==========  ==========

The cell counts differ also by the RTL change of 9c5cfa7. The global route
after the clock tree, from which the routed layout comes, is in the
sign-off record of the same commit.
