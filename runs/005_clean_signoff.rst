Clean make signoff
==================

``make signoff`` ran from a fresh clone of commit 4becbe0 with an empty build
folder: synthesis, the flow of both levels to GDS, the views, the whole
sign-off of the partition and then of the top, and the project's checks. It
took 47 minutes on the 15-core machine, with CI running beside it. The DEF and
GDS of both levels came out identical to those of runs 3 and 4.

::

    SIGNOFF OPEN sync_channel (not signed off): 28 passed; open: mutants
    SIGNOFF OPEN ditchling_sync (not signed off): 28 passed; open: mutants,
    gatesim, levels
    checks failed: reset-report

Against run 4, the top's crossings now pass with their list, and both levels'
figures lie within 2% of ``signoff.csv``. Every item left is on the open
list: mutants at both levels, the top's gate-level runs from random starts,
levels (open while the partition is open), and removal in shift in the
project's reset report, whose lines read::

    FAIL  core  shift slow  2880 pins  recovery  2.053 ns (rst_n to
    u_symbol_counter.product[14]$_DFF_PP0_/RESET_B)  removal not timed

The make target exits non-zero because that check fails, as it should until
the item is mended.

Gate-level runs from random starts
----------------------------------

A scratch trial on the RTL bench (Verilator, random start values, seeds 1 to
4, runs ring, workload, resets and unlocked) looked for the change that the
open gate-level item needs:

==============================================  ==============================
change                                          random-start runs passing
==============================================  ==============================
none                                            0 of 6 (seeds 1 to 3)
root gates open during chip reset, and each     0 of 9: the two assertions
``reset_sync`` output gated by its raw input    without ``disable iff`` fire
                                                at the first edges
the same, with ``disable iff`` on those two     12 of 16
==============================================  ==============================

The four runs left failed at 12 ns, before the first ``clk_core`` edge had
reset ``channel_power``. Gating a synchronizer's output with its raw input
also lets the raw reset reach every flop of the domain, which the crossings
check does not accept. The change therefore stays to be designed, and
nothing of the trial was committed.
