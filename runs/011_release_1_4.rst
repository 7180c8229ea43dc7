Release 1.4: stop and restart outcomes in the bench (run 17)
============================================================

Release 1.4 is the design, layouts and hand-off views of release 1.2, with
the top's bench extended. The interface specification (Where requests meet)
states two outcomes that no bench run produced at release 1.3, and the
design review listed them as unchecked: a restart withdrawn before its
``pm_ack``, and a chip reset during a stop. Run 17 is ``make signoff`` in a
fresh clone of the release commit, 3dac938, then ``signoff run --release``
on the four configurations, one at a time. A first run 17 was stopped by a
machine shutdown during its checks, and its build was lost; run 17 as
recorded here was made again from a fresh clone, from the start.

The cases
---------

The specification first states what was open. ``pm_ack`` moves only to a
level that ``pm_req`` has shown at a core edge since its last move or the
chip reset release. A withdrawn restart's stop ends within 60 core cycles of
its ``pm_ack``, since the channel is still filling its delay line. After a
chip reset during a stop or a restart each channel follows its ``pm_req``,
and a restart asked for at the release gives ``pm_ack`` within 20 core
cycles. The specification (Stop and restart) derives about 12 from the
synchronizer stages; run 17 saw 11.1 to 11.9 (below).

The bench has twelve runs, the sign-off's most, so the cases went into two of
them, each in mid-traffic with the other channels' beats compared bit-exact
against the model throughout:

- ``rejoin``: channel 1 is stopped, then restarted and the restart withdrawn
  1 to 7 cycles after its request, in the gate's opening or between the two
  resets' releases. ``pm_ack`` must rise, fall within 60 cycles, the
  channel's status must read 0 and the top's status 0x0DDD while the other
  three form the bond, and the channel must stay out of every readout until
  its next restart, which must rejoin within four symbols.
- ``resets``: the chip reset is asserted with every clock running, 2 to 8
  cycles after one channel's ``pm_req`` fell (its stop under way, ``pm_ack``
  high) and another's rose (its restart under way, ``pm_ack`` low). After the
  release the stopping channel must stay stopped with ``pm_ack`` low and its
  status 0, and the other three must restart within 20 cycles and form the
  bond; then its ``pm_req`` rises and it must rejoin within four symbols. A
  second chip reset follows with one channel fully stopped, with the same
  checks.
- every run: a process beside the bench checks the handshake rule on every
  core edge.

Under the sign-off's simulator, in run 17's sign-off of ``ditchling_sync``
(its bench, seed 1)::

   channel 1: restart withdrawn 6 cycles after its request, pm_ack rose 10
   cycles after the request and fell 14 cycles later
   chip reset at 212059.8 ns, 3 cycles after the requests: channel 3
   stopping, pm_ack 1; channel 0 restarting, pm_ack 0
   chip reset at 340254.8 ns: channel 1 stopped, pm_ack 0
   RUN resets: 27 readouts, ..., 17 restarts, ..., 0 errors, pm_ack at most
   11.6 cycles after a release, rejoin 3 symbols

The ECO build's bench gives the same lines (its ``resets`` run is longer,
with the loss tests). The sign-off's gate-level runs (synthesized and routed
netlists, all-ones and three random starts, both builds) draw other points
from the same seed: the chip reset 5 cycles after the requests, channel 1
stopping and channel 2 restarting, then channel 2 stopped, and ``pm_ack`` at
most 11.7 cycles after a release in each of the sixteen ``resets`` runs. The
project's simulator orders the bench's processes differently again (chip
reset 6 cycles after the requests, channel 3 stopping and channel 2
restarting, then channel 1 stopped, and ``pm_ack`` at most 11.7 cycles after
a release, on the RTL and on the routed netlists of both builds).

In run 17's clone, seeds 1 to 8 of the ``rejoin`` and ``resets`` runs
passed on the RTL under the project's simulator with the root gate watcher
(``make check-root-gates-rtl EXIT_SEED=N ROOT_GATE_RUNS="+test=rejoin
+test=resets"``)::

   seed  withdrawn  pm_ack rose  pm_ack fell  chip reset after  pm_ack at most
         (cycles)   (after req)  (cycles on)  the requests      after a release
   1     6          10           14           6 (3 stop, 2 up)  11.7
   2     4          10           14           7 (1 stop, 0 up)  11.7
   3     6          10           14           8 (1 stop, 3 up)  11.7
   4     7          10           14           6 (3 stop, 0 up)  11.9
   5     5          10           13           7 (3 stop, 0 up)  11.1
   6     5          10           14           5 (2 stop, 0 up)  11.9
   7     3          10           14           6 (3 stop, 2 up)  11.7
   8     4          10           14           3 (0 stop, 1 up)  11.9

("3 stop, 2 up": channel 3 stopping and channel 2 restarting at the chip
reset.) The design passed every new check on the RTL, in the sign-off's
gate-level runs and in the root gate check on the routed netlists of both
builds, so no design fault was found and nothing is pending from this
release.

The bad inputs
--------------

Each new check is seen to fail on a copy of ``channel_power`` with the fault
that it exists for (``make check-handshake-cases``, in ``make checks`` and
in CI)::

   ok    restart_dropped: 248124.8 ns: channel 1: pm_ack did not rise for a
         restart withdrawn before its acknowledge
   ok    restart_after_reset: 374.8 ns: channel 0: pm_ack rose, but pm_req has
         been low at every core edge since pm_ack fell or the chip reset
         released
   ok    late_after_reset: 78554.8 ns: channel 0: pm_ack rose 74.2 core cycles
         after the chip reset release with pm_req high, not within 20 (after a
         chip reset with every clock stopped)

The first copy of ``restart_dropped`` dropped a withdrawn restart only while
the gate was opening. The ECO build's bench draws its random numbers
differently and withdrew the restart 6 cycles after the request, after the
gate had opened, so that case passed, which is what a bad input must never
do. The copy now drops the restart in both steps before ``pm_ack``, and both
builds' benches fail on it. ``restart_after_reset`` fails already at each
run's first release, where every ``pm_req`` is low, and again at the two new
chip resets, where the channel that should stay stopped restarts; the
``resets`` run prints 14 such errors.

That copy's channel stops again before the ``resets`` run reads the channel
that a chip reset met during its stop, so the checks of that outcome
(``pm_ack`` high with ``pm_req`` low, and the channel's status) had not been
seen to fail. After the release, commit d59e6bb added a fourth copy,
``held_after_reset``, whose sequencer brings its channel back after every
chip reset and holds it up, whatever ``pm_req`` asks, until ``pm_req`` has
been high; its case passes only when the ``resets`` run fails with both of
those messages. ``make check-handshake-cases`` at that commit, on the
release's sources and on ECO 1's patched sources and bench, gave the same
lines on both (the ECO bench's run is longer, 60,834 core cycles against
46,102, but reaches the chip reset at the same time)::

   ok    held_after_reset: 250503.5 ns: channel 2: pm_ack is high after a
         chip reset during a stop of channel 2 and a restart of channel 0
         with its pm_req low
   ok    held_after_reset: 250943.5 ns: ring: channel 2 status, stopped
         since a chip reset during a stop of channel 2 and a restart of
         channel 0 (node 3, address 00000006) reads 0003, expected 0000

The same case fails with ``held_after_reset``'s sequencer replaced by the
``restart_after_reset`` copy (``the resets run failed without the expected
messages``) and by the released sequencer (``the resets run passed``). The
run release 1.4 signed off (run 17) did not include this case.

The root gate check
-------------------

``make check-root-gates`` runs the changed bench with each partition's
clock pin watched. Its line now counts the stopped spans that begin at a chip
reset release, and those after a reset that met a stop under way. In the
``resets`` run (RTL and routed netlists, seed 1)::

   ok    rtl resets: stopped spans 3 5 5 4 (2 3 2 3 from a chip reset release,
         0 0 0 1 after a reset during a stop), restarts 6 6 7 6, ...

so channel 3, stopping at the first new chip reset, keeps its clock stopped
from two edges after the release until its ``pm_req`` rises. Its rules and
the gate-closing case are as at release 1.3.

The simulator probe
-------------------

At release 1.3 the root gate watcher was first put inside the sign-off's
bench, and under the sign-off's simulator the ``resets`` run and the
partition's gate-level runs then failed, while the project's simulator
passed them. We reproduced both failures and found the cause. It is not a
race in the bench.

- Tried as a new user would, the wrapper ``root_gate_tb`` as the bench top
  under ``signoff run --only bench`` (a local change of the design file,
  not committed) passes all twelve runs, each with ``ROOT GATES PASS``.
- With the watcher inside the bench, the outcome depends only on where it is
  declared. Placed before the bench's main process it passes the bench and
  the partition's gate-level runs. Placed at the end of the module, as in the
  first try, the ``resets`` run fails at the chip reset with every clock
  stopped ("pm_ack is 1111 at a chip reset in mid-traffic with every clock
  stopped") and every gate-level run from a random or all-ones start fails
  (the readout's ``a_skid_room`` assertion at 15 ns).
- The smallest change that gives the failure is one line at the end of the
  bench, ``initial forever @(rst_n, clk_smp[1]);``. Reaching inside the
  design, the gated clocks and the rest of the watcher play no part.
- In both failures the bench's ``rst_n`` falls, but the reset synchronizers
  never see it. The code that the sign-off's simulator (Verilator 5.046)
  generates keeps one "previous value" of ``rst_n`` for every trigger on it.
  When a process that waits on ``rst_n`` and is declared after the process
  that assigns it waits again in the same time step (here after waking on the
  last clock edge of ``hold_clocks``, or at time 0), its pre-trigger step
  overwrites that value with the new 0, and the design's ``negedge rst_n``
  compares 0 with 0. By the language, a blocking assignment to ``rst_n`` gives
  the design its edge whatever the order of processes, which is what the
  project's simulator does.

The same line at the end of the release 1.4 bench, built with the sign-off's
simulator options, fails the ``resets`` run at 77,090.6 ns with the same
errors, while the bench as committed passes the ``resets`` and ``workload``
runs. The bench's handshake process, which waits on ``rst_n``, is declared
above the main process, and a comment there says why. ``root_gate_tb`` waits on
``rst_n`` too. It passed under the sign-off's simulator only because its
processes happen to run in a favourable order, and the project runs it under
its own simulator alone.

Mutants before and after
------------------------

====================================  ================  ================
figure                                run 16            run 17
====================================  ================  ================
``ditchling_sync``, all modules       25 of 30          25 of 30
``ditchling_sync``, control logic     16 of 20          16 of 20
``ditchling_sync_eco1``, all          25 of 30          25 of 30
``ditchling_sync_eco1``, control      16 of 20          16 of 20
``sync_channel`` (and ``_eco1``)      27 of 30          27 of 30
====================================  ================  ================

The count does not move: the mutants check draws the same mutants, and the
five survivors at the top are those of release 1.1 (``readout``
``start_time``, ``chan_input`` ``loaded`` and ``chan_ring_node``
``offer_ki`` without their resets, the flywheel's phase bit 20 held at 0 on a
wrap, and the gate enable held at 1). None of them is in ``channel_power``,
and none changes the outcome of the new cases. The check's proofs were tried
again and still run under ``prlimit --cpu=20`` with empty logs at
``patience`` 10, so the pending rows stay tool items; ``make
check-survivors`` proved all five again in ``make checks`` and ``make
checks-eco1``.

Sign-off
--------

.. image:: images/ditchling_sync_run17.png
   :width: 100%

The top, routed (run 17); release 1.4's top layout is release 1.1's.

Run 16's build was not kept, so the layouts were not compared byte for
byte. The rebuild gave every figure of run 16 that the README and the runs
table give (slack at every corner, outline, cells, utilization, IR drop,
coverage, mutants), and the top's picture is the same file as run 16's. The
sign-off's RTL runs took 13.6 s (top) and 16.3 s (ECO top) for the twelve
runs, against 40 s. ``make signoff`` took 95 minutes and ended::

   SIGNOFF PASS sync_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN ditchling_sync (not signed off): 30 passed; open: mutants; ...
   SIGNOFF PASS sync_channel_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN ditchling_sync_eco1 (not signed off): 31 passed; open: mutants; ...

   OPEN  mutants      1 of 2 items passed, 712 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved
           equivalent, 1 set aside)

Then ``signoff run --release`` on each configuration, one at a time, in the
same clone::

   SIGNOFF PASS sync_channel_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL ditchling_sync_eco1 (not signed off): 31 passed; failed: mutants; ...
   SIGNOFF PASS sync_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL ditchling_sync (not signed off): 30 passed; failed: mutants; ...

``make checks`` and ``make checks-eco1`` passed every check in the same run
(``all checks passed`` for each, and the saturation proof of ECO 1), with
the figures of run 16 for flat timing, clock and reset reports,
utilization, IR split, the strict antenna check and the exit run. The new
lines::

   == root-gates
   ok    rtl resets: stopped spans 3 5 5 4 (2 3 2 3 from a chip reset
         release, 0 0 0 1 after a reset during a stop), restarts 6 6 7 6, ...
   ok    netlist resets: stopped spans 3 5 5 4 (2 3 2 3 from a chip reset
         release, 0 0 0 1 after a reset during a stop), restarts 6 6 7 6, ...
   == handshake-cases
   ok    restart_dropped: 248124.8 ns: channel 1: pm_ack did not rise for a
         restart withdrawn before its acknowledge
   ok    restart_after_reset: 374.8 ns: channel 0: pm_ack rose, but pm_req has
         been low at every core edge since pm_ack fell or the chip reset
         released
   ok    late_after_reset: 78554.8 ns: channel 0: pm_ack rose 74.2 core cycles
         after the chip reset release with pm_req high, not within 20 (after a
         chip reset with every clock stopped)
   all checks passed

The ECO build's ``resets`` run counts 5 8 7 6 stopped spans (3 4 3 4 from a
chip reset release, 0 0 0 1 after a reset during a stop), since its bench
adds the loss tests. Every other run counts one stopped span from a chip
reset release in each channel, the run's first.

Release 1.4 therefore signs off the partition and not the top, as releases
1.1 to 1.3 did. The strict antenna check of the top's GDS found no marker
again, and the sign-off's antenna item, tried again, still reads the
partition as an abstract without antenna values, so that row stays a tool
item too.
