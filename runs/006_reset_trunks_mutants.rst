Reset in simulation, clock trunks and mutants
=============================================

This round closed the items that run 6 left open, bar the top's mutants. Run
7 is the whole sign-off of both levels on the build of commit ed94e2a, with
``--record``; run 8 is a clean ``make signoff`` from a fresh clone.

.. image:: images/ditchling_sync_run7.png

Gate-level runs from random starts
----------------------------------

A stopped channel's root gate held its ``clk_smp`` off, and the simulator
clears an asynchronous reset on its edge alone. With the chip reset already
low at time zero, the partition's flops kept their random start values until
the gate opened. The fix has two parts:

- The root gate's enable is the synchronized run request or the gate
  domain's reset, so every gate is open during a chip reset and closes two
  ``clk_smpN`` edges after the release. ``channel_power`` takes the
  synchronized request alone as the gate's report, so only a register
  crosses to ``clk_core``.
- From a random start a sample domain can still tick before the first
  ``clk_core`` edge has reset ``channel_power``. The partition's assertions
  therefore start once their domain has been in reset at a clock edge. The
  flag is set by an assertion's failure action under a simulation guard,
  because synthesis builds no assertion action, and the two assertions that
  had no disable clause got one.

On the top's synthesized netlist all twelve runs passed from the three random
starts and all ones, and 84 more random seeds passed. Sign-off's gatesim
passes at both levels in run 7 (24 runs each).

Reset in scan shift
-------------------

Sign-off requires ``rst_n`` to stay asynchronous in both modes (bounded, no
hold check), so removal in shift went untimed. The reset report now reads
``constraints/ditchling_sync.shift_reset.sdc`` on top of the shift
constraints. It times ``rst_n`` as the tester drives it, like a scan input,
against each chain clock, and never pairs one clock's launch with another
clock's flops::

    ok    cfg        shift fast   603 pins  recovery  27.466 ns (rst_n to
    u_channel3/u_ring_node.u_all_stopped_sync.meta$_DFF_PN0_/RESET_B)
    removal   0.538 ns (rst_n to u_ring_node.ring_out_data[13]$_DFF_PP0_/RESET_B)

Clock trunks
------------

The global router did not keep the top's trunk nets to the clock layer range,
and routed their drops on Metal4 (14.6 mm of trunk on Metal4, none on
TopMetal1). The route stage now holds the trunk nets to Metal5 and TopMetal1
through a hook of the router's own (``tools/layout_hooks.tcl``).

The RTL change above moved the top's placement a little, and the tree builder
answered with a much deeper ``clk_core`` tree. Its trunk buffers stood up to
800 um apart, unevenly, and it padded the near branches with chains of eight
delay buffers at one spot. Spacing the trunk buffers at most 400 um apart
removed the padding. A detailed route once left a tie net to an SRAM's BIST
pins at an antenna ratio of 223 against 200, so the route stage now repairs
and routes again while violations remain (up to three rounds).

===============================  ===========  ===========  ===========
``clk_core``, slow corner        commit       after tree   through the
                                                           hierarchy
===============================  ===========  ===========  ===========
800 um, drops on Metal4          8d88147      1.96-2.43    2.30 ns
new RTL, 800 um, TopMetal1       24fefdf wt   2.44-2.91    3.04 ns
new RTL, 400 um, TopMetal1       1c6f114      2.05-2.41    2.56 ns
===============================  ===========  ===========  ===========

The first row is a rebuild of run 6's commit, and the middle row a build of
the working tree after 24fefdf, with the diode trial described below. The trunk now
has 42 mm on Metal5, 18 mm on TopMetal1 and 0.3 mm on Metal4 at pin access.
The skew of ``clk_core`` through the hierarchy is 0.52 ns against 0.6.

Strict antenna check
--------------------

Sign-off's antenna deck credits a driver that only a higher metal joins, so
the nets across a partition's edge go unjudged. ``make checks`` now runs a
stricter copy of the kit's deck, written at run time, on the merged top GDS.
It found no marker on the layout of run 6 nor on that of run 7 (about 17
minutes on one core each), so the top needs no diodes at the partitions'
edges. A trial that placed 587 such diodes was dropped.

Mutants
-------

The bench gained checks and stimulus inside its twelve runs: gaps in sample
valid, the channel status read over the ring against the model's lock,
marginal, near-miss, tied and early preambles, preambles while locked,
signal loss with reacquisition, an echo ahead of every prefix match and a
FIFO pointer wrap with a pair in flight.

==========================  ==========  ==========
mutants caught              run 6       run 7
==========================  ==========  ==========
partition, all modules      18 of 30    26 of 30
partition, control          14 of 20    15 of 20
top, all modules            20 of 30    24 of 30
top, control                15 of 20    15 of 20
==========================  ==========  ==========

The six left at the top change nothing that a run with ``test_mode`` low can
see: reset values that the first edge in reset reloads (``start_time`` of
the readout, ``loaded`` of ``chan_input``, ``offer_ki`` of the ring node), a
flywheel phase bit that is never set after a wrap, the reset bypass of a
root gate's synchronizer, and a root gate held open, which costs only power
while the partition is held in reset.

Run 7
-----

::

    SIGNOFF PASS sync_channel: 28 passed; not applicable: frozen, rebuilt,
    levels, goals, faults, record

    SIGNOFF OPEN ditchling_sync (not signed off): 29 passed; open: mutants;
    not applicable: frozen, rebuilt, faults, record

At the top one control mutant more was proved equivalent. Levels passes now
that the partition does.

==========================  ==============  ==============
figure                      sync_channel    ditchling_sync
==========================  ==============  ==============
setup slack                 +1.337 ns       +1.105 ns
hold slack                  +0.080 ns       +0.141 ns
power (workload)            36.57 mW        179.3 mW
static IR drop              0.091%          0.082%
coverage, lines             99.1%           99.3%
coverage, branches          95.9%           97.0%
==========================  ==============  ==============

Run 8
-----

``make signoff`` ran from a fresh clone of commit 351cb32 with an empty build
folder, and took 52 minutes. The DEF, GDS and views of both levels came out
byte-identical to run 7's, and the recorded figures matched ``signoff.csv``::

    SIGNOFF PASS sync_channel: 29 passed; not applicable: frozen, rebuilt,
    levels, goals, faults
    SIGNOFF OPEN ditchling_sync (not signed off): 30 passed; open: mutants;
    not applicable: frozen, rebuilt, faults
    all checks passed
