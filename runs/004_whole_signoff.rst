Whole sign-off of both levels
=============================

The partition and then the top were signed off whole on the routed layouts of
the first routing run, with the bench as it stood after the mutant work. Both
runs were recorded in ``signoff.csv``.

Partition
---------

``SIGNOFF OPEN sync_channel``: 27 checks passed, mutants open. DRC (with the
extra rules), LVS, routing, antenna, IR, power, gate-level runs from random
and all-ones starts, equivalence and the RTL comparison, crossings, slack in
both modes at the three corners, clocks, electrical and coverage all pass.

==========================  ===============
figure                      value
==========================  ===============
setup slack                 +1.337 ns
hold slack                  +0.080 ns
power (workload)            36.5 mW
static IR drop              0.091%
mutants caught, all         18 of 30
mutants caught, control     14 of 20
==========================  ===============

Top
---

``SIGNOFF FAIL ditchling_sync``: 26 checks passed; gatesim and crossings
failed; mutants and levels open. DRC (main rules, as at a release) and LVS
pass, as do slack, clocks, electrical, IR, power, equivalence and the RTL
comparison.

==========================  ===============
figure                      value
==========================  ===============
setup slack                 +1.139 ns
hold slack                  +0.103 ns
power (workload)            178.9 mW
static IR drop              0.083%
mutants caught, all         20 of 30
mutants caught, control     15 of 20
==========================  ===============

- crossings: 64 crossings had no entry::

    fail unlisted/func: 64 crossings with no [[crossing]] entry: all_stopped
    (clk_core) to u_ring_node.u_stopped_sync.meta (clk_cfg), rst_n
    (asynchronous) to u_cfg_reset.released (clk_cfg) ...

  The top's list now gives each its scheme and reason. The signals that enter
  the partition are listed as ``other``, because their synchronizers lie
  inside it and are checked by the partition's own run. A run of the
  crossings check alone is in the runs table.
- gatesim: every run fails from the three random starts and passes from all
  ones::

    [820000] %Error: cp_strip.sv:97: Assertion failed in
    ditchling_tb.dut.u_u_channel3.u_strip.pair_follows_sample

  While a channel is stopped its ``clk_smp`` is gated off. Its reset register
  in ``channel_power`` can start at 0, so the simulator sees no reset edge,
  and the partition's flops keep their random start values until the gate
  opens. The first clock edges then trip the assertion, and the ring reads a
  stopped channel's status as 3. Silicon resets these flops asynchronously.
  The fix, a guaranteed reset edge into each partition at chip reset, is the
  next RTL change; it is listed as open until then.
- levels is open because the partition's own run is open on mutants.

The project's IR split passes with both runs: 0.09% in the partition and
0.08% at the top, 0.17% in all against 3%.
