Release notes
=============

Each release is named by its commit. ``make`` at any later commit still builds
release 1.1's databases, on which ECO 1 is made, and ECO 1's, on which ECO 2
is made. ``make signoff`` from a clean clone rebuilds all three and signs off
all six configurations: release 1.1 is judged by ``sync_channel`` and
``ditchling_sync``, releases 1.2 to 1.4 by ``sync_channel_eco1`` and
``ditchling_sync_eco1``, and release 1.5 by ``sync_channel_eco2`` and
``ditchling_sync_eco2``. Every run named below is a row of the runs table,
with its record.

=======  =======  ================================================  ==========================================
release  commit   what changed                                      ``signoff run --release``
=======  =======  ================================================  ==========================================
1.0      abda1d4  the design, bench and constraints, and both       partition PASS, top FAIL (mutants 25 of
                  levels laid out to GDS                            30), run 11
1.1      1e33e3a  the top's clock plan, the delivered               partition PASS, top FAIL (mutants 25 of
                  constraints, the read-back of the views           30), run 13
1.2      f27fbf8  ECO 1: a count of lock losses in each channel     ECO partition PASS, ECO top FAIL (mutants
                                                                    25 of 30), run 15
1.3      e358944  the root gate check; the design, layouts and      ECO partition PASS, ECO top FAIL (mutants
                  views of release 1.2                              25 of 30), run 16
1.4      3dac938  bench checks of a withdrawn restart and of a      ECO partition PASS, ECO top FAIL (mutants
                  chip reset during a stop or a restart; the        25 of 30), run 17
                  design, layouts and views of release 1.2
1.5      3d3c76b  ECO 2: six faults mended at both levels, and      ECO 2 partition PASS, ECO 2 top PASS,
                  thirteen rules stated in the specification        runs 19 and 20
=======  =======  ================================================  ==========================================

.. contents:: Sections
   :local:
   :depth: 1

Release 1.5
-----------

Release 1.5 is ECO 2 on release 1.2's layouts, and ``make handoff`` delivers
it. Verification from the ports found six faults of release 1.2, each
produced by legal input: a stop during a locked channel's prefix lost its
symbol; a restart that armed on a peak's falling slope locked up to 35
samples late at L = 256 and read misaligned bodies out; two placements
within one readout delay overflowed the readout's queue and started a
readout early; a channel stopped in test mode began symbols again and filled
its pair FIFO; a one-cycle ``all_stopped`` reached five separate
synchronizers, so the nodes could take different prefix lengths; and a lock
lost late in a symbol cut it after a stop. The specification states the
mended behaviour (see its Repairs section), and the interface specification
the test-mode stop and the partition's ``all_stopped`` as a ``clk_cfg`` pin.
The same release adds thirteen rules to the specification and the interface
specification that a reader had to guess before.

Each fault has a test in the bench that fails on release 1.2 and passes on
release 1.5; the record of runs 19 and 20 gives their lines. The ECO adds 9
cells to the partition and removes 1, and adds 543 to the top and removes
308, with no cell moved at either level. The abstracts are unchanged, and the
integration notes (Release 1.5) give what the chip sees. Release 1.5's top is
the first to be signed off: 26 of 30 mutants caught on its draw, which
differs from release 1.2's because the RTL changed.

=============================================  ==========================================  ==========================================
configuration                                  ``make signoff`` (run 20)                   ``signoff run --release`` (run 20)
=============================================  ==========================================  ==========================================
``sync_channel_eco2`` (release 1.5)            ``SIGNOFF PASS``, 31 checks                 ``SIGNOFF PASS``, 31 checks
``ditchling_sync_eco2`` (release 1.5)          ``SIGNOFF PASS``, 32 checks                 ``SIGNOFF PASS``, 32 checks
=============================================  ==========================================  ==========================================

The four older configurations gave run 18's verdicts in the same run, and
every project check passed on the three builds (``make checks``, ``make
checks-eco1`` and ``make checks-eco2``).

Record: `run 20 record`_.

After release 1.5, commit 8b82be5 rearranges the ECO scripts without
changing any result: run 21, ``make signoff`` from a fresh clone of it,
rebuilt every layout and GDS of run 20 byte for byte with the same verdicts.

After release 1.4
-----------------

The commits after release 1.4 change no design, constraint, flow script,
layout, limit or hand-off view: the delivered design is still release 1.4's,
with the views of release 1.2, and no release bars were run on them. They
add documents and records (the README, these release notes, the runs, the
tools' table, and the reason of the ``strict-antenna`` row in the pending
list), one bad input to ``make check-handshake-cases``, and a check that
the documents' links resolve (``make check-links``, in CI, with its bad
input), which found one malformed table in a run record.

Release 1.4's bad inputs had not shown the checks of a chip reset during a
stop failing on their own: ``restart_after_reset`` fails at each run's first
release with the handshake rule's message, and its channel stops again
before the ``resets`` run reads the channel that the chip reset met. The
fourth copy of ``channel_power``, ``held_after_reset``, brings its channel
back after every chip reset and holds it up, whatever ``pm_req`` asks, until
``pm_req`` has been high. The case now passes only when the ``resets`` run
fails with both messages of that check: ``pm_ack`` high after the chip reset
with ``pm_req`` low, and the channel's status not 0. The lines are in the
record of release 1.4 (The bad inputs), and the case is seen to fail on the
``restart_after_reset`` copy and on the released sequencer.

The mutants check of the top, tried again alone at commit d59e6bb with
sign-off 1.6d, gave the same count (25 of 30, one set aside) and the same
five survivors, and its proofs of them again stopped at the 20 s CPU limit
with empty logs: the ``mutants`` rows in the pending list stay tool items.

Run 18, ``make signoff`` from a fresh clone of c049a51, rebuilt release 1.1
and ECO 1 with every sign-off figure of run 17 and the same verdicts
(partitions ``SIGNOFF PASS``, tops ``SIGNOFF OPEN`` on mutants alone), and
``make checks`` and ``make checks-eco1`` passed, the new case included. Its
sign-off found no copy of the locked limits beside the clone, so the lock
item was not applicable there; run with that copy, it passed on all four
configurations. Both ``tool:`` rows were tried again with the same result.

Record: `run 18 record`_.

Release 1.4
-----------

Release 1.4 is release 1.2's design, layouts and hand-off views with the
top's bench extended, and ``make handoff`` delivers the same files. The
interface specification (Where requests meet) stated two outcomes that no
bench run produced: a restart withdrawn before its ``pm_ack``, and a chip
reset during a stop. The specification now also states that ``pm_ack`` moves
only to a level that ``pm_req`` has shown since its last move or the chip
reset, and that a restart asked for at a chip reset release gives ``pm_ack``
within 20 core cycles. The bench produces each case in mid-traffic, with the
other channels' beats compared bit-exact throughout:

- the ``rejoin`` run withdraws a restart 1 to 7 cycles after its request and
  requires ``pm_ack`` to rise, then to fall within 60 cycles, and the channel
  to stay out of the bond until its next restart rejoins within four
  symbols;
- the ``resets`` run asserts the chip reset with one channel stopping and
  another restarting, and again with one channel stopped. The channel asked
  to stop must stay stopped while the others restart within 20 cycles of the
  release, then rejoin within four symbols once its ``pm_req`` rises;
- every run checks the handshake rule on every core edge.

``make check-handshake-cases`` shows each new check failing on a copy of the
power sequencer with the fault it exists for: a withdrawn restart dropped, a
restart after every chip reset whatever ``pm_req`` asks, and requests ignored
for 63 cycles after a chip reset. The design passes every new check on the
RTL and on the routed netlists of both builds, so no design fault was found.
The root gate check now counts the stopped spans that begin at a chip reset
release, and shows the stopping channel's clock held stopped after the new
chip reset.

From a fresh clone of 3dac938, ``make signoff`` rebuilt release 1.1 and ECO 1
(run 17), and ``signoff run --release`` followed on each configuration:

=============================================  ==========================================  ==========================================
configuration                                  ``make signoff``                            ``signoff run --release``
=============================================  ==========================================  ==========================================
``sync_channel`` (release 1.1)                 ``SIGNOFF PASS``, 30 checks                 ``SIGNOFF PASS``, 30 checks
``ditchling_sync`` (release 1.1)               ``SIGNOFF OPEN``, 30 passed, open: mutants  ``SIGNOFF FAIL``, 30 passed, failed:
                                                                                           mutants
``sync_channel_eco1`` (releases 1.2 to 1.4)    ``SIGNOFF PASS``, 31 checks                 ``SIGNOFF PASS``, 31 checks
``ditchling_sync_eco1`` (releases 1.2 to 1.4)  ``SIGNOFF OPEN``, 31 passed, open: mutants  ``SIGNOFF FAIL``, 31 passed, failed:
                                                                                           mutants
=============================================  ==========================================  ==========================================

Every project check passed in the same run on both builds (``make checks``
and ``make checks-eco1``), the bad inputs of the new checks included, and
both exit criteria hold. The layouts gave every figure of run 16. The
partition is signed off (``sync_channel_eco1`` at the release bars); the top
fails them on mutants alone, 25 of 30 against 26, with the same five
survivors, which ``make check-survivors`` proves harmless at the ports.

Record: `run 17 record`_.

Release 1.3
-----------

Release 1.3 is release 1.2's design, layouts and hand-off views with a check
added: ``make handoff`` delivers the same files. The specification (Clock
gate control) now states what each channel's partition clock pin sees: every
``clk_smpN`` edge while the chip reset or test mode holds the root gate open
and while the channel runs, none while it is stopped, and at least four
before a restart's ``pm_ack``, so that the sample reset is released on a
running clock. ``make check-root-gates`` runs every run of the top's bench
with each partition's clock pin watched against these rules, on the RTL and
on the routed netlists of both levels, and ``make check-root-gates-case``
shows it failing on a root gate enable held at 1.

That fault is one of the top's five surviving mutants. It breaks the stated
behaviour that a stop stops the channel's clock, but no port shows it, and
the sign-off's bench may not look inside the design: a bench that names the
partition's clock pin fails the bench check (item ``inside``), and the
mutants check simulates the top as one flattened module, where the pin has
no name. The watcher is therefore a bench of its own around the unchanged
sign-off bench, and the sign-off still counts 25 of 30 against a bar of 26.
The top is not signed off at release 1.3 either.

From a fresh clone of e358944, ``make signoff`` rebuilt release 1.1 and ECO 1
byte for byte as run 15 (run 16), and ``signoff run --release`` followed on
each configuration:

=============================================  ==========================================  ==========================================
configuration                                  ``make signoff``                            ``signoff run --release``
=============================================  ==========================================  ==========================================
``sync_channel`` (release 1.1)                 ``SIGNOFF PASS``, 30 checks                 ``SIGNOFF PASS``, 30 checks
``ditchling_sync`` (release 1.1)               ``SIGNOFF OPEN``, 30 passed, open: mutants  ``SIGNOFF FAIL``, 30 passed, failed:
                                                                                           mutants
``sync_channel_eco1`` (releases 1.2 and 1.3)   ``SIGNOFF PASS``, 31 checks                 ``SIGNOFF PASS``, 31 checks
``ditchling_sync_eco1`` (releases 1.2 and      ``SIGNOFF OPEN``, 31 passed, open: mutants  ``SIGNOFF FAIL``, 31 passed, failed:
1.3)                                                                                       mutants
=============================================  ==========================================  ==========================================

Every project check passed in the same run on both builds (``make checks``
and ``make checks-eco1``), the root gate check on the RTL and the routed
netlists of both levels and its failure on the held gate included, and both
exit criteria hold. The partition is signed off (``sync_channel_eco1`` at the
release bars); the top fails them on mutants alone, 25 of 30 against 26, with
the same five survivors, which ``make check-survivors`` proves harmless at
the ports.

Record: `run 16 record`_.

Release 1.2
-----------

Release 1.2 is release 1.1 with ECO 1, a count of lock losses in each
channel: channel register 0x07 ``losses`` counts the flywheel's returns from
LOCKED to SEARCH, saturates at 0xFFFF and clears on a write, and the channel
``id`` reads 0x5C02. It is the delivered design (``make handoff``), and
releases 1.3 and 1.4 deliver the same views: commit f27fbf8. The ECO was made
on the released layout:

- The released RTL, bench, constraints and flow scripts are as they were, so
  ``make`` still builds release 1.1. The RTL and bench changes are patches in
  ``eco/``, applied to copies under ``build/eco1``.
- The partition's ECO stage copies the new registers' cones from the patched
  synthesis into the released routed partition, with every released cell
  locked, and adds read terms in front of the ring output registers: 143
  cells added, none removed, resized or moved, 250 nets rerouted,
  utilization 53.2% to 53.7%.
- The top keeps every cell, place and wire of release 1.1 and reads the new
  partition views; its GDS holds the new partition.

From a fresh clone of 90b8f4b, ``make signoff`` rebuilt release 1.1 and ECO 1
(run 15) and gave the verdicts below. While its sign-offs ran, the clone was
moved to f27fbf8, which only fixes how the ECO checks' settings are expanded,
so the run's last step, ``make checks-eco1``, used that fix. The build and
sign-off inputs of the two commits are the same.

=============================================  ==========================================  ==========================================
configuration                                  ``make signoff``                            ``signoff run --release``
=============================================  ==========================================  ==========================================
``sync_channel`` (release 1.1)                 ``SIGNOFF PASS``, 30 checks                 not run (run 13: PASS)
``ditchling_sync`` (release 1.1)               ``SIGNOFF OPEN``, 30 passed, open: mutants  not run (run 13: FAIL)
``sync_channel_eco1``                          ``SIGNOFF PASS``, 31 checks                 ``SIGNOFF PASS``
``ditchling_sync_eco1``                        ``SIGNOFF OPEN``, 31 passed, open: mutants  ``SIGNOFF FAIL``, failed: mutants
=============================================  ==========================================  ==========================================

Every project check passed in the same run on both builds (``make checks``
and ``make checks-eco1``, which adds the proof that ``losses`` saturates and
its failure on a wrapping count), and both exit criteria hold at both
releases. The partition is signed off at release 1.2. The top is not: its
bench catches 25 of its 30 mutants against a bar of 26, the same five
survivors as at release 1.1, which the project's proofs show harmless and the
sign-off command's own proof leaves undecided (see Status in the README).

Record: `run 15 record`_.

Release 1.1
-----------

Release 1.1 is commit 1e33e3a, and ``make`` at any later commit still builds
its databases, on which ECO 1 is made. Against release 1.0 it changes the
top's clock plan, the hand-off constraints and the checks, and no RTL:

- The tap padding reads the partition's insertion from the clock report
  written with its timing views, and ``clk_cfg``'s partition drops and its
  west tap are padded against each other. ``clk_cfg`` skew fell from 0.45 to
  0.32 ns, and to 0.38 ns at a second placement (0.55 ns before).
- ``make handoff`` delivers each level's constraints as the timer writes them
  from the routed level, with each budget's reference register named, so no
  procedure of the sign-off command is needed to read them.
- ``make check-views`` reads both levels' abstracts and timing models back,
  and ``make check-survivors`` proves that the top's five surviving mutants
  change nothing that a port shows.

From a fresh clone of 1e33e3a, ``make signoff`` rebuilt both levels (run 13)
and gave:

==================  ==========================================  ==========================================
level               ``make signoff``                            ``signoff run --release``
==================  ==========================================  ==========================================
``sync_channel``    ``SIGNOFF PASS``, 30 checks                 ``SIGNOFF PASS``, 30 checks
``ditchling_sync``  ``SIGNOFF OPEN``, 30 passed, open: mutants  ``SIGNOFF FAIL``, 30 passed, failed: mutants
==================  ==========================================  ==========================================

Every project check passed in the same run, and both exit criteria hold. The
top is not signed off at this release: the bench catches 25 of its 30
mutants against a bar of 26, and a release allows nothing open. The
sign-off command's own proof would replace a mutant that changes no output,
but it stops each of the five at a CPU limit of 20 s, which the
configuration's ``patience`` does not raise. The project's proofs show all
five harmless (see Status in the README).

Record: `run 13 record`_.

Release 1.0
-----------

Release 1.0 (commit abda1d4) signed off the partition with the same
verdicts. It was rebuilt in full in run 11, a clean ``make signoff`` from a
fresh clone of the release commit, and that commit still gives a complete
build (``make -n signoff`` in a clone checked out at it):

==================  ==========================================  ==========================================
level               ``make signoff``                            ``signoff run --release``
==================  ==========================================  ==========================================
``sync_channel``    ``SIGNOFF PASS``, 30 checks                 ``SIGNOFF PASS``, 30 checks
``ditchling_sync``  ``SIGNOFF OPEN``, 30 passed, open: mutants  ``SIGNOFF FAIL``, 30 passed, failed: mutants
==================  ==========================================  ==========================================

The RTL was frozen at da0d470 and reopened twice for findings before the
release: an empty free-running readout could hold up the first placed
readout by up to 12 cycles (3465a70), and the detection threshold reset to
8/16, which locked on noise about once in 31,600 samples; it now resets to
12/16 (297871f).

Record: `run 11 record`_.

What is closed
--------------

At release 1.5, in full (the README gives the short list):
the specification, interface and review tables, ECO 1 and ECO 2 included; the
reference model, the RTL and the self-checking bench, with exact checks of
every readout's start and of the sample-to-bank latency; constraints by
level and mode, and the delivered constraints written from the routed
levels; the flow to GDS at both levels, with the top's ``clk_core`` and
``clk_cfg`` trunks built by script before placement and their taps, drops
and macro pins padded against each other; ECO 1 and ECO 2 as scripted stages on
the released layouts, with their RTL and bench patches in ``eco/``; the views of
both levels, read back by ``make check-views``; the root gate rules of the
specification and their check around the top's bench (``make
check-root-gates``, with its bad input); the bench's checks of a withdrawn
restart, of a chip reset during a stop or a restart and of the handshake
rule, with their bad inputs (``make check-handshake-cases``); the CI checks;
the project's own checks on the three builds, which all pass; both exit
criteria (stop and restart under traffic, and recovery and removal on all 14
reset networks) on releases 1.1 to 1.5; the sign-off of both levels of
release 1.5.

The exit run
------------

The exit run stops and restarts each channel once during the sustained
workload (seed 1), on the RTL and on the routed netlists of both levels, and
the tables agree. ECO 1's and ECO 2's exit runs give the same table as release
1.1's. In run 20, ``make checks``, ``make checks-eco1`` and ``make
checks-eco2`` gave the figures of runs 16 and 17:

=======  ==========  =============  ========  ================  ==========  ==============
channel  stop cycle  restart cycle  rejoin,   beats compared    mismatches  readout cycles
                                    symbols   for the others                per symbol
=======  ==========  =============  ========  ================  ==========  ==============
0        8,428       8,779          3         5,632             0           512
1        12,016      12,838         3         6,144             0           512
2        16,084      17,533         3         7,168             0           512
3        4,647       5,921          3         6,144             0           512
=======  ==========  =============  ========  ================  ==========  ==============

Known weaknesses
----------------

Those that bear on the chip's timing are in the integration notes (Known
weaknesses). The README (Status) names the first two below, which bear on
the top's sign-off verdict. Those of the bench, the project's checks and
ECO 1:

- The proofs of the reset-value survivors follow the RTL's write and read
  conditions in their harnesses, which must change with them. The gate
  survivor's proof covers the reset that holds the partition, not the extra
  clock edges inside it; the offer survivor's needs the ring reset to come
  only with the chip reset, as the interface specification states.
- The root gate check stands beside the sign-off, not in it, and runs each
  bench run once (seed 1, from reset) on the RTL and the routed netlists,
  not from the sign-off's random starts. Its restart bound (four edges before
  ``pm_ack``) is derived from the specification's sequence, and at a chip
  reset release it allows up to two edges but requires none. Stated
  behaviour of stop and restart that no bench checks (the order of the
  internal resets, the gate's exact closing, a chip reset that meets a
  withdrawn request) is listed in the design review's release 1.4 findings.
- The sign-off's simulator (Verilator 5.046) loses the design's reset edge
  when a bench process that waits on ``rst_n``, declared after the process
  that drives it, waits again in the time step of the assignment. That, not
  the bench, failed the ``resets`` run and the partition's gate-level runs
  when the root gate watcher was first put at the end of the sign-off bench
  (the record of release 1.4, The simulator probe). The bench keeps every
  such process above its main process. ``root_gate_tb`` waits on ``rst_n``
  as well and runs under the project's simulator only.
- Each new handshake case is produced once a run, at one seed: the restart
  is withdrawn 1 to 7 cycles after its request, so never in the last cycles
  before ``pm_ack``, and the chip reset meets a restart 2 to 8 cycles after
  its request. The ``restart_after_reset`` bad input fails at each run's
  first release already, before the new chip resets; ``held_after_reset``
  (after release 1.4) makes the ``resets`` run fail with the messages of the
  check of a chip reset during a stop itself. Those two messages are the
  22nd and 23rd error lines of its run, and the bench prints only its first
  25, so a bench change that adds earlier errors would hide them and fail the
  case.
  Each bad input of ``make check-handshake-cases`` and ``make
  check-root-gates-case`` is a whole copy of the RTL unit with its fault, so
  a later change to that unit is not carried into the copies; they stand for
  the unit as released.
- ECO 1: the bench does not observe the loss request itself, so the stop
  with the request high rests on a probe outside the bench; no bench run
  produces a loss that a reset keeps from being counted, nor a loss during a
  busy handshake (unreachable by the flywheel). Saturation at 0xFFFF is
  proved, not simulated. The fix of review finding E9 (a reset's assertion
  spread marking a loss) rests on reasoning, since no simulation with cell
  delays covers it.
- ECO 1 placed 20 of its cells more than 12 rows from their start, up to
  105 um, as the ring node's area is full; the flat shift setup slack fell
  from +1.00 to +0.60 ns, on the chip reset's recovery at the partition's
  ring output registers.
- The readout start check is wide in the rate, unlocked and long-prefix
  runs, where steering may move a boundary by up to W/8 a period.
- The latency check sees only the pair that places an empty bond's boundary;
  a delay between the aligner and the bank alone is caught by the RTL's
  assertion, not at the ports.
- The partition's assertions start only once their domain has been in reset
  at a clock edge, through a flag that exists in simulation only.
- ECO 2: the top's sign-off rests on a draw of 30 mutants that differs from
  release 1.2's, since the RTL changed; its four survivors are of kinds that
  release 1.2's draw left too, and release 1.2's fifth (``offer_ki``) is not
  in it. The empty readouts' start times are checked only by the RTL's
  assertions, not by the bench, and the partitions' ``all_stopped`` level
  only by an assertion that ECO 2 adds. The fault 6 test loses its lock by
  shortened prefixes and a late step rather than the report's input, and a
  stop in the few samples between a lost lock and the body's end, which
  must cut at once, is not tested. ``long_prefix`` predicts free-running
  boundaries across a change of L and passes because of when its stops
  fall. The ``id`` registers are unchanged, so software cannot tell release
  1.5 from release 1.2 by them.
- Body start accuracy (specification, Timing flywheel): the first body after a
  lock is placed by derivation and checked at its lock peak in each run, but
  the peaks' places and the later bodies' range are measurements (run 22: 64
  runs, about 60,000 peaks and 32,000 later bodies), at ``L = 64``, the reset
  settings, steady clocks and no noise only; rarer data can go further. The
  derivation holds only for a lock with a peak in every symbol and no
  preamble: a preamble moves the phase by a quarter of its own error at the
  reset gains, even before the first body, and so can move that body off its
  lock peak's place (specification, Timing flywheel), and a symbol without a
  peak leaves the drift uncorrected, and no figure is given or measured for
  either. The measurement's stream has no preamble; the symbols in which no
  peak was declared were not counted. The measurement reads the partitions'
  internal signals, so it runs on the RTL only. The sign-off bench holds its
  own symbols, whose prefix edges are shaped, to 8 samples early and 3 late,
  tighter than the specification, so a change that moves its peaks within the
  specification can fail it.

.. _run 20 record: ../runs/013_eco2.rst
.. _run 18 record: ../runs/012_after_release_1_4.rst
.. _run 17 record: ../runs/011_release_1_4.rst
.. _run 16 record: ../runs/010_release_1_3.rst
.. _run 15 record: ../runs/009_eco1.rst
.. _run 13 record: ../runs/008_release_1_1.rst
.. _run 11 record: ../runs/007_closure.rst
