signoff-3: first whole run on the frozen outline
================================================

RTL of commit 6bca5a5 (frozen), flow of commit 43dc8ca with the working-copy changes that commit a7ff135
then took in (frozen outline, M8 at half the M9 pitch, the first form of the shift-mode scan-enable
exceptions), ``signoff run signoff/bse.toml -j 4 --record``. Verdict SIGNOFF FAIL on one item::

    exceptions  paths: 2 of 14 exceptions match no path in any mode: set_false_path at
                constraints/shift.sdc:89, set_false_path at constraints/shift.sdc:91

Every other check passed: gate simulation of all 11 bench runs on the synthesized and the final netlist
from three random starts and from all ones, equivalence and the comparison with the RTL (9,962 of 9,962
registers), structure, crossings (37), placement, macros, grid, routing, IR drop, power, DRC, LVS,
corners, parasitics, slack, clocks, electrical, SDC and constraints.

Grid. The drop map showed the query SRAMs losing about 10 mV more than the cells beside them, at the
stacks between their M5 straps and M8. Trials on the placed grid: SRAM straps at half pitch gave 2.08%,
a 2.0 um mesh 2.26%, M8 at half the M9 pitch 1.43%. The last was taken.

Exceptions. The two hold-only cuts had been written as ``-from CLOCK -through [get_ports scan_en] -to
CLOCK``; the timer finds those paths, the sign-off audit does not. They were rewritten as ``-from
[get_clocks X] -to`` the scan-enable pins of the other domain's registers (commit a7ff135). A run of the
timing group alone on the same layout (``--only timing --record``) then passed all its checks: slack 36
of 36 items, exceptions 3 of 3, constrained 19 of 19, sdc 23 of 23, clocks 16 of 16.

========================  =============  =============
Figure                    signoff-2      signoff-3
========================  =============  =============
die                       158.976 x      159.192 x
                          254.340 um     254.880 um
setup func SS             +12.5 ps       +26.9 ps
hold func FF              +10.7 ps       +12.4 ps
hold shift SS             -5.1 ps        +38.3 ps
IR drop VDD / VSS         2.00 / 2.32%   1.16 / 1.47%
DRC markers judged        0              0
placed cells              48,858         50,860
power at SS (workload)    71.9 mW        71.7 mW
========================  =============  =============
