ECO 2: six faults of release 1.2 mended at both levels (runs 19 and 20)
=========================================================================

Verification of release 1.2 from its ports found six faults, each produced by
legal input. They are mended together as ECO 2 on release 1.2's layouts, the
delivered ones, so that the layouts are redone once. Run 19 is ECO 2's build
and its whole sign-off in the working build, with ``--record`` and the release
bars; run 20 is ``make signoff`` from a fresh clone of commit 3d3c76b,
followed by the release bars on the two ECO 2 configurations. The top is
signed off for the first time.

The faults and their causes
---------------------------

1. A stop request during the prefix of a locked channel's symbol lost that
   symbol. The partition finished it, but ``aligner.sv`` refused every first
   pair that came after ``stop_req`` rose (``first_arrival`` held
   ``!stop_req``). The partition writes only symbols that it began before it
   saw the stop, so the aligner now takes every first pair.
2. A restart whose detectors armed on the falling slope of a prefix peak took
   the slope's first armed group as its candidate and declared the peak up to
   ``s = L (1 - thr/16)`` samples late: 35 at L = 256, beyond the loop's 16,
   so bodies 34 samples late were read out until the lock fell. The hold that
   waits for a group summing to zero (``wait_for_zero``) now leaves reset
   set. A channel armed on the slope then writes symbol ``j + 2``, which the
   Sizes derivation still bounds at four bonded symbols.
3. Two placements within one readout delay, with the bond emptied between
   them, left four boundaries pending in the three-entry queue, and the
   fourth made the oldest readout start at once (``a_only_when_due``). At
   most four boundaries fall within ``D``, since a placing channel stays in
   the bond for nearly a period. A boundary that finds the queue full now
   moves the oldest entry to a front register, where it keeps its time.
4. In test mode a stop resets nothing, but ``channel_power`` lowered
   ``stop_req`` on entering STOPPED, so the stopped partition began symbols
   again into a FIFO that nobody read (``no_write_when_full``). ``stop_req``
   now stays high while the channel is stopped in test mode.
5. ``all_stopped`` can be high for one ``clk_core`` cycle (a stop completing
   while a restart is already asked for), and five separate ``clk_cfg``
   synchronizers took it, so the nodes could disagree on the active L. The
   top now synchronizes it once, and that ``clk_cfg`` level drives every
   partition's pin and the top's node.
6. ``chan_control`` cut a symbol whenever the stop was seen and the channel
   was not locked, in every cycle, so a lock lost near the end of a finishing
   symbol cut it. The lock is now judged at the edge where the stop is seen.

The tests
---------

Each fault has a test in one of the bench's twelve runs (the sign-off allows
no more), and each fails on release 1.2's RTL with the new bench and passes on
ECO 2's, in both simulators. On release 1.2 (seed 1):

==================  =======================================================================
run, fault          first failing lines on release 1.2
==================  =======================================================================
pending_prefix, 1   ``index 274: channel 1 symbol 17 (begun before its stop) is not in
                    out_mask``
long_prefix, 2      ``index 292: channel 3's body starts 38 samples after the body of
                    transmitted symbol 34, outside 8 early to 3 late``
bond_phase, 3       ``readout.sv:299: ... ditchling_tb.dut.u_readout.a_only_when_due``
                    (the run stops with exit code 1)
resets, 4           ``pair_fifo.sv:62: ... no_write_when_full`` (exit code 1)
pending_prefix, 5   ``sync_channel.sv:266: ... a_stopped_level``, with the assertion
                    added to release 1.2's partition
rate, 6             ``index 309: channel 3 symbol 52 (whose lock was lost after its stop)
                    is not in out_mask``
==================  =======================================================================

- The body-start check of fault 2 compares every read-out symbol with the
  transmitted samples, not with the bench's model, and applies wherever the
  transmitter is steady and the settings are the reset ones. On ECO 2 the
  bench saw -1 to +3 samples over seeds 1 to 6; a symbol placed by a
  preamble 8 samples late sits at +3, on the bound.
- Fault 5 cannot be seen in an RTL simulation, where all five synchronizers
  sample the same edge. Its test is the withdrawn stop of the last running
  channel with ``prefix_len`` 128 pending, the agreement of every node's
  ``prefix_active`` afterwards, and a new assertion in ECO 2's partition:
  once high, ``all_stopped`` stays high for three ``clk_core`` cycles, a
  whole ``clk_cfg`` period. The assertion is part of the ECO's patch, so the
  run fails on release 1.2 only with the assertion added to its partition,
  which is how the line above was made.
- The aimed restart that arms on a peak's slope now rejoins in 4 bonded
  symbols. The bench holds such a channel's samples back until the aim is
  right, up to a symbol after the request, so its rejoin now counts from the
  samples' start less one reset release (14 samples), not from the request.
- The bench's model of the channel starts its detector with the hold set, as
  the mended RTL does.
- Two bench checks written for faults 3 and 4 looked inside the design (the
  readout's start and the partitions' ``pair_valid`` and ``all_stopped``), which
  the sign-off's bench rules forbid, and were taken out. Those faults are
  caught by the RTL's own assertions, and the empty readouts' start times are
  not checked by the bench.

All twelve runs pass on ECO 2 with seeds 1 to 3 in the simulator, and in the
sign-off's bench item. On release 1.2 with the new bench, seven runs fail:
the five above (``pending_prefix`` holds two of the tests), and ``rejoin``
and ``stall``, whose restarts armed on a slope now fail the model
comparison.

The ECO
-------

Each level's new logic is a patch module (``eco/eco2/channel_patch.sv``,
``eco/eco2/top_patch.sv``), synthesized alone and bound to release 1.2's
layout by a binding file. Views give the patch's value to the loads that
their patterns select: the partition's strip and cut take the lock as judged
at the stop, the readout's due logic takes the front register's time and a
count of 3 while the front is valid, the aligners' stop terms take a tie
cell, and the partitions' ``all_stopped`` pins and the top node take the new
synchronizer. Released cells left without loads are removed (the readout's
old next-state logic, 308 cells). At the top the patch's nets were then sized
and buffered, every released cell and net kept, because the first routed
top missed setup by 1.98 ns: its minimum-size cells drove wires of 0.10 to
0.15 pF.

==========================  =====================  =======================
figure (sign-off, run 19)   ``sync_channel_eco2``  ``ditchling_sync_eco2``
==========================  =====================  =======================
cells added                 9                      543
cells removed               1                      308
cells moved, resized        0, 0                   0, 0
nets routed again           27                     1,107
==========================  =====================  =======================

Two faults of the flow were found on the way and mended. A cell and a net of
the same name stopped the sign-off's netlist reader, and the first clock
connection of the top's new ``clk_cfg`` registers gave a skew of 0.93 ns,
then 0.66 ns, against 0.6 ns: a leaf now drives registers and no partition,
and partitions are no placement anchors, so the synchronizer stands beside
the top's ring node (skew 0.36 ns).

Release 1.2 against ECO 2
-------------------------

============================  =======================  =======================
figure                        release 1.2 (run 17)     ECO 2 (run 19)
============================  =======================  =======================
partition setup / hold        +1.305 / +0.056 ns       +1.305 / +0.056 ns
top setup / hold              +0.690 / +0.119 ns       +0.629 / +0.122 ns
power, partition / top        37.11 / 182.5 mW         37.12 / 183.1 mW
IR drop, partition / top      0.068% / 0.107%          0.068% / 0.107%
mutants caught, top           25 of 30 (bar 26)        26 of 30
mutants caught, partition     27 of 30                 27 of 30
coverage, top                 99.3% and 98.1%          99.3% and 98.1%
flat setup, func / shift      +0.67 / +0.60 ns         +0.66 / +0.49 ns
``clk_cfg`` skew              0.32 ns                  0.36 ns
top verdict                   OPEN (mutants)           PASS
============================  =======================  =======================

The mutants are drawn from the RTL, which changed, so ECO 2's draw of 30 is
not release 1.2's. It left four survivors, each of a kind that release 1.2's
draw left too (``readout`` ``start_time`` without reset, ``chan_input``
``loaded`` without reset, the flywheel's phase bit 20 on a wrap, the root
gate held open), and one control survivor, ``preamble_xcorr``
``score_valid`` without reset. Release 1.2's fifth, ``chan_ring_node``
``offer_ki`` without reset, is not in this draw. The top now meets its bar of
26, on this draw.

Run 19 sign-off::

   SIGNOFF PASS sync_channel_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ditchling_sync_eco2: 32 passed; not applicable: rebuilt, faults

   PASS  frozen       7 of 7 items passed, 68 s
           note: clock_tree: frozen.except allows 16 changes
   PASS  mutants      2 of 2 items passed, 351 s

Both lines are from ``signoff run --release``. ``make checks-eco2`` passed
every check on the same build, the saturation proof of ECO 1's count
included.

.. image:: images/ditchling_sync_run19.png
   :width: 100%

The top of ECO 2, routed (run 19). The partition is in
``images/sync_channel_eco2_run19.png``.

Run 20
------

``make signoff`` in a fresh clone of 3d3c76b, with a copy of the locked
limits beside it, then ``signoff run --release`` on the two ECO 2
configurations, took 76 minutes in all. It rebuilt release 1.1, ECO 1 and
ECO 2: every layout, DEF and GDS of ECO 2 is byte for byte run 19's, and
ECO 1's and release 1.1's are the earlier runs'. It ended::

   SIGNOFF PASS sync_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN ditchling_sync (not signed off): 30 passed; open: mutants; ...
   SIGNOFF PASS sync_channel_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN ditchling_sync_eco1 (not signed off): 31 passed; open: mutants; ...
   SIGNOFF PASS sync_channel_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ditchling_sync_eco2: 32 passed; not applicable: rebuilt, faults
   all checks passed
   all checks passed
   all checks passed

and at the release bars::

   SIGNOFF PASS sync_channel_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ditchling_sync_eco2: 32 passed; not applicable: rebuilt, faults

The four older configurations gave run 18's figures and verdicts, and the
recorded figures of all six lie within 2% of ``runs/signoff.csv``. ``make
checks-eco2`` gave flat timing of +0.660 / +0.050 ns (func) and +0.490 /
+0.050 ns (shift), clock insertion 1.57 to 1.62 ns (``clk_smpN``), 2.17 ns
(``clk_core``, at the new front register) and 1.99 ns (``clk_cfg``), skew
0.502 ns on ``clk_core`` against the 0.5 ns aim and 0.6 ns limit, IR 0.171%
over both levels, the exit run's table of release 1.1 on the RTL and the
routed netlists, all five survivors' proofs, and the strict antenna check::

   ok    31 antenna rules in the report
   ok    no antenna marker

The sign-off's antenna item passed on every configuration, and its tool row
in the pending list stays as it was.

Run 21
------

Commit 8b82be5 rearranged the ECO scripts after release 1.5 (one procedure
for the climb to a signal's root, and the patch generator taking the cone
generator's netlist helpers). ``make signoff`` from a fresh clone of it took
69 minutes, rebuilt every DEF and GDS of run 20 byte for byte, gave the same
six verdicts (``SIGNOFF PASS`` on both ECO 2 configurations) and passed
every project check on the three builds (``all checks passed`` three
times). The release bars were not run again, since nothing that they judge
changed.

What was not done
-----------------

- The empty readouts' start times are checked only by the RTL's assertions,
  not by the bench at the ports, where they show nothing.
- The fault 6 test makes its channel lose the lock by shortening its
  prefixes and then stepping the timing 32 samples late, not with the
  report's steps of up to 20 samples every second symbol. A stop that comes
  in the three or four samples between a lost lock and the body's end, which
  must cut at once, is not tested.
- ``long_prefix`` still predicts free-running boundaries across a change of
  L, and passes because of when its stops fall.
- The ``id`` registers are unchanged, so software cannot tell release 1.5
  from release 1.2 by reading them.
