mutants-1: first mutant run and the survivors
=============================================

Commit bb012ef (bench) on the RTL of 9fa2c05, ``signoff run signoff/bse.toml --only coverage,mutants``,
draw of seed 1; then commit ae05b45 with seeds 1 and 2.

Coverage reached 674 of 677 lines and 355 of 356 branches; the three missed lines were the softmax
branch for rows of 257 to 512 blocks. The mutant bars passed at once (28 of 30 over all modules, 18 of 20
in control logic). The survivors were answered as follows.

====================================================  ===================================================
Survivor                                              Answer
====================================================  ===================================================
``u_ring.fresh`` cleared when no transfer starts      caught after commit ae05b45: the ring_reset run
                                                      writes a second value while a transfer is pending
                                                      and the next row must use it
softmax padding constant 3 to 7                       not visible at the ports: rows of 9 to 16 blocks
                                                      get 32 records instead of 16, all extra ones of
                                                      weight 0; the indices are the same and leave 4 to
                                                      8 cycles later, within the latency bound
a cluster clock gate's ``SE`` stuck at 1              power only: the registers load every cycle, and the
                                                      next stage samples them only at the edge after
                                                      their valid load
``rst`` dropped from the tree centre's gate enable    no effect: the registers behind it have no reset,
                                                      and every use is qualified by a reset valid
SRAM ``ce`` stuck at 1 (estimate e0, query b1),       reads that no output uses; ``we`` is separate
seed 2
softmax valid pipeline without reset, seed 2          flushed by zeros within 5 edges of the 16-cycle
                                                      minimum core reset
====================================================  ===================================================

After commit ae05b45 coverage is 677 of 677 lines and 356 of 356 branches, and the mutants caught are
28 of 30 and 19 of 20 (seed 1), 29 of 30 and 18 of 20 (seed 2). The bench has 11 runs and 4.6 s of
simulation. The survivors that no legal input sequence can show remain listed here as known weaknesses.
