Release 1.3: root gate check (run 16)
=====================================

Release 1.3 is the design, layouts and hand-off views of release 1.2, with a
check of the root clock gates added and the rules that it checks stated in
the specification (Clock gate control). Run 16 is ``make signoff`` in a fresh
clone of the release commit, e358944, then ``signoff run --release`` on the
four configurations, one at a time.

The survivor
------------

The top's mutants check left five mutants alive at releases 1.1 and 1.2, 25
caught of 30 against a bar of 26. One of them is
``gate_control.sv:20: '!rst_n' stuck at 1 in 'gate_open | !rst_n'``: the
channel's root gate enable is held at 1, so the gate never closes. No port
shows it, which ``make check-survivors`` proves: a stopped channel's
partition is held in reset, so its extra clock edges change no output. But
the requirements (Clocks, and Channel stop and restart) and the
specification (Channel power, Stop and restart, Clock gate control) state
that a stop stops the channel's clock at its root gate, and under this
mutant a stopped channel's clock runs on and saves no clock power.

The check
---------

The specification now states four rules at each partition's ``clk_smp``
pin: every ``clk_smpN`` edge passes while the chip reset or test mode holds
the gate open, and while the channel runs; none passes while it is stopped;
and a restart gives at least four edges before ``pm_ack`` rises, so that the
sample reset is released on a running clock.

The first try put the watcher into the top's bench, naming
``dut.u_channelN.clk_smp``. The sign-off rejected that bench in three ways:

- the bench check's item ``inside`` failed: "4 places where the bench reaches
  inside the design";
- the mutants check's bench did not build, since it simulates the top as one
  flattened module ("Can't find definition of 'u_channel3' in dotted
  scope/variable: 'dut.u_channel3'");
- under the sign-off's simulator, the ``resets`` run of the changed bench
  failed (outputs not at their reset values at a chip reset with every clock
  stopped), and so did the partition's gate-level runs (the readout's skid
  buffer assertion). The project's simulator passed the same runs. This was
  not analysed further, since the bench could not hold the watcher anyway.

So the sign-off's bench stays as it was, and the watcher is a bench of its
own around it (``tests/root_gates/root_gate_tb.sv``), which instantiates the
sign-off bench unchanged and reads the partition's clock pin by name. ``make
check-root-gates`` runs all twelve runs (seed 1) on the RTL and on the
routed netlists of both levels; a run passes only with the bench's pass and
the watcher's, and the watcher fails a run in which any rule was never
exercised. ``make check-root-gates-case`` runs the workload run with a copy
of ``gate_control`` whose enable is held at 1 (``tests/cases/gate_held_open``)
and passes only when the watcher fails it with the stopped-clock message.
CI runs both on the RTL.

On the RTL, the watcher saw in the workload run two stopped spans and two
restarts of each channel, 26,000 to 27,000 edges while running and 24 or 25
while the chip reset held the gates open; in the ``resets`` run, three or
four stopped spans and about 590 edges in reset and test mode a channel. The
routed netlists gave the same figures. On the bad input::

   ok    gate enable held at 1: ROOT GATE ERROR at 282.6 ns: channel 3: a rising edge
         reached the partition's clk_smp while the channel is stopped, 9.8 ns after its
         root gate should have closed

A second bad input, tried by hand and not kept as a case, dropped the reset
term (``gate_enable = gate_open``); the watcher failed it at 23.8 ns ("did not
reach the partition's clk_smp while the chip reset holds its root gate
open").

Mutants before and after
------------------------

====================================  ================  ================
figure                                run 15            run 16
====================================  ================  ================
``ditchling_sync``, all modules       25 of 30          25 of 30
``ditchling_sync``, control logic     16 of 20          16 of 20
``ditchling_sync_eco1``, all          25 of 30          25 of 30
``ditchling_sync_eco1``, control      16 of 20          16 of 20
``sync_channel`` (and ``_eco1``)      27 of 30          27 of 30
gate enable held at 1                 survives          survives the
                                                        sign-off; fails
                                                        ``make
                                                        check-root-gates``
====================================  ================  ================

The sign-off's count does not change, since its bench and draw are the same.
The five survivors are those of release 1.1: ``readout`` ``start_time``,
``chan_input`` ``loaded`` and ``chan_ring_node`` ``offer_ki`` without their
resets, the flywheel's phase bit 20 held at 0 on a wrap, and the gate enable
held at 1. The check's proofs still run under a CPU limit of 20 s with empty
logs (``prlimit --cpu=20`` in each proof's command, at ``patience`` 10), so
the pending rows stay tool items with the new reason, and ``make
check-survivors`` proves all five again.

Sign-off
--------

.. image:: images/ditchling_sync_run16.png
   :width: 100%

The top, routed (run 16); release 1.3's top layout is release 1.1's.

The run rebuilt release 1.1 and ECO 1 byte for byte as run 15 (DEF, GDS and
views of every level compared), and ran the four sign-offs::

   SIGNOFF PASS sync_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN ditchling_sync (not signed off): 30 passed; open: mutants; ...
   SIGNOFF PASS sync_channel_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN ditchling_sync_eco1 (not signed off): 31 passed; open: mutants; ...

   OPEN  mutants      1 of 2 items passed, 984 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved
           equivalent, 1 set aside)

Then ``signoff run --release`` on each configuration, one at a time::

   SIGNOFF PASS sync_channel_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL ditchling_sync_eco1 (not signed off): 31 passed; failed: mutants; ...
   SIGNOFF PASS sync_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL ditchling_sync (not signed off): 30 passed; failed: mutants; ...

``make checks`` and ``make checks-eco1`` passed every check in the same run,
with the same verdict lines as run 15 for flat timing, clock and reset
reports, utilization, IR split and the exit run::

   == survivors
   ok    gate_control.sv:20 gate enable held at 1: a request closed outside the
         gate's reset finds the sample domain in reset proved (abc pdr, frame 33)
   == root-gates
   ok    netlist workload: stopped spans 2 2 2 2, restarts 2 2 2 2, running edges
         27253 26759 26148 26297, edges in reset or test mode 24 24 25 25
   == root-gates-case
   ok    gate enable held at 1: ROOT GATE ERROR at 282.6 ns: channel 3: ...
   all checks passed
   == eco1-saturation
   ok    losses stops at 0xFFFF and never falls between clears (k-induction)
   the saturation proof failed on a wrapping count

The root gate lines above are the ECO build's, whose bench adds the loss
tests; the released build's workload run gives 25,984 to 27,089 running
edges.

Release 1.3 therefore signs off the partition and not the top, as releases
1.1 and 1.2 did. The strict antenna check of the top's GDS found no marker
again, and the sign-off's antenna item still reads the partition as an
abstract without antenna values, so that row stays a tool item too.
