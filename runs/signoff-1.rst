signoff-1: first whole sign-off
===============================

RTL of commit 6bca5a5, flow as committed in 24f38fd before its fixes (the working copy of that day),
``signoff run signoff/bse.toml -j 4``. Verdict SIGNOFF FAIL.

The first routed layout had no router violations and met functional setup and hold at every corner
(setup +20.6 ps at SS, hold +9.7 ps at FF). Four real misses were reported::

    ir          drop/VSS: 2.1714 % (at most 2), 13.7 mV at clkbuf_0_u_qbuf_u_sram_a1_u_ram_clock (38.988, 2.16)
    drc         rule/M6.W.2: 154 of 'Max. vertical width of M6 : 640nm' at (48.08, 68.96) in bse ...
    slack       hold/shift/SS: -0.035479 ns, scan_en to ...gen_lane[2].u_lane.aligned_reg[34]$_DFF_P_/SE;
                1905 of 31568 endpoints miss
    electrical  port_buffers: 306 ports meet logic with no buffer or pad between: idx_ready, key_data[0] ...

The other failures were pending rows under which nothing failed any more; they were removed.

Causes and fixes:

* M6 width: the via stacks from the M5 SRAM straps to M8 were drawn as wide arrays, whose M6 landing
  exceeded 640 nm. Stacks are now at most five cuts tall.
* Port buffers: placement left the key, query and index inputs unbuffered. The placement stage now
  buffers every port.
* Shift hold: the flow repaired hold in the functional mode only. A stage now repairs hold with the
  functional and the shift constraints loaded together.
* VSS drop: the M5 straps over the SRAMs were made four times as dense.

==================  ==========  ==========
Figure              signoff-1   signoff-2
==================  ==========  ==========
setup func SS       +20.6 ps    +12.5 ps
hold func FF        +9.7 ps     +10.7 ps
hold shift SS       -35.5 ps    -5.1 ps
IR drop VDD / VSS   1.97/2.17%  2.00/2.32%
DRC markers judged  154         0
ports unbuffered    306         0
placed cells        49,847      48,858
==================  ==========  ==========
