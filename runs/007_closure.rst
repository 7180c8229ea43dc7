Closure: clock trunks, exact checks and the release build
=========================================================

This round closed the checks that had been eased, reopened the RTL for two
findings, and built the top's clock trunks by script. Run 9 compares the
trunk at two placements of commit 786c4ab. Run 10 is the whole sign-off of
both levels on the build of commit abda1d4's inputs, with ``--record``. Run 11
is a clean ``make signoff`` from a fresh clone of the release commit, with
``signoff run --release`` on both levels.

.. image:: images/ditchling_sync_run11.png

Findings after the RTL freeze
-----------------------------

Two reasons reopened the RTL after its freeze at da0d470. Both are in
``doc/design_review.rst`` (C1, C2).

- The first readout after the bond forms could start up to 12 cycles late.
  While the bond is empty the symbol counter keeps marking free-running
  boundaries, and one that fell inside the 11-cycle back-dating of the placing
  arrival was queued ahead of the placed boundary but due after it. Readouts
  run in queue order, so its empty readout held up the real one. The readout
  now moves such an entry, always empty, to the cycle before the placed
  readout (commit 3465a70). On the old RTL the bench's exact start check fails
  the bond-phase run in 4 of 4 seeds, with starts 60 to 90 ns late.
- The detection threshold's reset value 8/16 crossed on random data about
  once in 31,600 samples at L = 64, so a chip run from reset locked on noise.
  The reset value is now 12/16, with a false-detection rate of 3.9e-9 a sample
  (commit 297871f). The traffic runs use the reset value.

Bench
-----

The eased checks are exact now:

- Every readout's start is checked against the specification's statement, a
  range that starts at the placement computed from port times and follows
  each period and its steering bound. The 25-cycle slack for the first readout
  is gone. Over seeds 1 to 8 every placement started exactly at its boundary
  plus D.
- Every run dates the placing pair's bank write from the next readout and
  checks it against the 12-cycle bound from the sample port, and prints the
  worst latency per channel: 7.9 to 8.9 cycles over 16 seeds. With four
  registers added ahead of the corridor register (12.0 to 12.8 cycles) the
  check fails; with three it passes. The inner assertions stay.
- The restart-to-rejoin worst case is derived in the specification (4 bonded
  symbols, never 5), and the rejoin run adds restarts at the two phases that
  give it. Both give 4 on 16 seeds.
- The resets run checks every port while a domain's reset is held with its
  clock stopped, before the first edge and after release, and a test-mode
  phase checks that ``rst_n`` alone asserts and releases every domain and
  that every root gate is open.

The mutants of the top that survive change nothing that a port shows:

- ``readout`` ``start_time``, ``chan_input`` ``loaded`` and ``chan_ring_node``
  ``offer_ki`` without their resets: each is read only after a reset
  register or a synchronizer has let a later value in, so no port differs,
  with the clock running or stopped.
- A root gate held open: the extra edges reach only a partition whose sample
  domain is held in reset, so only power changes. A probe on the gate's
  output by instance name cannot serve: sign-off's bench rules forbid
  reaching inside the design, and the gate's name differs between the RTL's
  hierarchy and the flat netlists that gatesim runs.
- The flywheel's phase bit 20 after a wrap: a wrap needs the phase within
  about 17 samples of the symbol's end, and a correction needs it within 95
  samples of the start (415 for a preamble at L = 256), so no correction meets
  a wrap and the wrapped phase stays below 2.07 samples for every legal L, gain
  and drift. No legal stimulus sets the bit.

Exit criteria
-------------

``make check-exit-restart`` runs the workload with seed 1 on the RTL and on
the routed netlists of both levels (the top's with the partitions' own), in
the simulator, with the kit's cell and SRAM models. Each channel is stopped
and restarted once. Both tables agree::

    EXIT  channel  stop cycle  restart cycle  rejoin  beats compared  least  mismatches  readout cycles
    EXIT    bound     < 50000        < 50000    <= 4        >= least                  0             512
    EXIT        0        8428           8779       3            5632   5632           0             512
    EXIT        1       12016          12838       3            6144   5632           0             512
    EXIT        2       16084          17533       3            7168   7168           0             512
    EXIT        3        4647           5921       3            6144   5632           0             512

The reset report (``make check-reset-report``) lists the 14 reset networks in
``func`` and ``shift`` at both corners, with no violation; the worst of each
mode::

    ok    core       func  slow  2880 pins  recovery   4.066 ns (u_core_reset.released$_DFF_PN0_/Q to
          u_power0.stop_req$_DFFE_PP0P_/RESET_B)  removal   0.984 ns
    ok    gate0      func  fast     2 pins  recovery   9.107 ns  removal   0.269 ns (u_gate_reset0.released$_DFF_PN0_/Q
          to u_gate0.u_run_sync.meta$_DFF_PP0_/RESET_B)
    ok    chan3_smp  shift slow  2180 pins  recovery  20.838 ns  removal   5.710 ns
    ok    cfg        shift fast   603 pins  recovery  26.152 ns  removal   0.381 ns (rst_n to
          u_ring_node.u_bundle_ack_sync.meta$_DFF_PP0_/RESET_B)

The whole table stands in the integration notes.

Clock trunks by script
----------------------

The tree builder used to grow ``clk_core`` and ``clk_cfg`` from their ports,
so it placed the trunk as well. In run 8 ``clk_core`` reached 2.56 ns of the
2.7 ns insertion limit through the hierarchy, with 0.52 ns of skew, and an
earlier change of four gates had taken it to 3.04 ns. The floorplan stage now
builds both trunks before placement, from the macros' places:

- the root (``sg13g2_buf_16``) under the pin, which stands at the middle of
  the four corridors on the north edge;
- a spine buffer over the bank pair between partitions 0 and 1 and over the
  pair between partitions 2 and 3;
- a tap at each partition's corridor, a tap beside the root for the readout's
  output stage, and a tap in the middle of the west column, fed from beside
  the first corridor's tap;
- for ``clk_cfg``, a drop beside each corridor's tap and a foot buffer in the
  channel beside the partition's west pin.

Every trunk cell is fixed and untouched by repair. The clock stage hangs each
sink on its nearest tap, and the tree builder grows only below the taps. The
route stage then pads the tap trees that end early, and the macros' clock
pins, on the global routes (a partition's pin by its own insertion of 0.36 ns).

Three findings shaped this:

- The builder delayed whole tap trees by up to 0.32 ns to spare hold cells
  between them (CTS-0957). A hook of the tools' own turns that off, and hold
  is repaired after the tree.
- Some of partition 1's aligner logic spilled through a channel into the south
  strip, 1 mm from every tap, and deepened one tree by 0.3 ns. The south strip
  is now closed to other cells during global placement, and the root gates
  stand in a 120 um window under each partition's sample clock pin, with a
  buffer beside the gate.
- With the placement estimate (2.5 ohm/um for clock wires) the tree builder
  balanced the far branches about 0.3 ns early once routed. The top's clock
  stage estimates clock wires on Metal4, and the padding waits for the global
  routes.

Flat clock report through the hierarchy (``make check-clock-report``), in ns,
slow and fast corners:

=============  ==================  ==================  ==================
clock          run 8 (builder)     run 9, density      run 9, density
                                   0.62                0.56
=============  ==================  ==================  ==================
``clk_core``   2.563 / 0.519 skew  2.115 / 0.454 skew  2.078 / 0.384 skew
  fast         1.008 / 0.175       0.833 / 0.175       0.833 / 0.150
``clk_cfg``    3.042 / 0.412       1.872 / 0.445       1.864 / 0.554
  fast         1.230 / 0.159       0.762 / 0.184       0.761 / 0.228
``clk_smpN``   1.49-1.67 / 0.39    1.57-1.62 / 0.44    1.62-1.66 / 0.44
=============  ==================  ==================  ==================

Run 9 is the build of commit 786c4ab at the flow's placement density of 0.62,
and the same commit placed at 0.56, which moved every standard cell. The trunk
cells stood at the same places in both, and the clock reached them as
follows (slow corner, ns)::

    cell                      x um      y um     0.62 |  0.56
    clk_core_trunk_root       3366.72  1050.84  0.327 | 0.353
    clk_core_trunk_west       1748.16  1050.84  0.707 | 0.749
    clk_core_trunk_east       5004.48  1050.84  0.683 | 0.735
    clk_core_trunk_tap0        944.16  1050.84  0.908 | 0.939
    clk_core_trunk_tap1       2572.32  1050.84  0.899 | 0.954
    clk_core_trunk_tap2       4200.48  1050.84  0.861 | 0.930
    clk_core_trunk_tap3       5828.64  1050.84  0.860 | 0.913
    clk_core_trunk_tapc       3426.72  1050.84  0.641 | 0.679
    clk_core_trunk_tapw         73.92   578.34  1.141 | 1.184

``clk_core`` meets the aim of 0.2 ns under its insertion limit in both, and of
0.1 ns under its skew limit in both. ``clk_cfg`` keeps 0.05 ns of skew margin
at the second placement: its top registers all hang on the west tap, and its
partitions' pins on the drops, which the padding does not balance against
each other. The sample clocks' skew rose from 0.39 to 0.44 ns, because the
root gate's flops are now balanced by the builder across the gate only.

Sign-off, run 10
----------------

The partition signs off. The top passes every check but mutants, where the
bench catches 25 of 30 against a bar of 26, and the control bar is met (16 of
20)::

    SIGNOFF PASS sync_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    OPEN  mutants      1 of 2 items passed, 863 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    SIGNOFF OPEN ditchling_sync (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

====================  ==============  ==============  ==============  ==============
figure                partition,      partition,      top, run 8      top, run 10
                      run 8           run 10
====================  ==============  ==============  ==============  ==============
setup slack           +1.337 ns       +1.305 ns       +1.105 ns       +0.678 ns
hold slack            +0.080 ns       +0.056 ns       +0.141 ns       +0.139 ns
power (typical)       36.6 mW         37.0 mW         179.3 mW        182.5 mW
static IR drop        0.09%           0.068%          0.082%          0.106%
outline               966,620 um2     960,620 um2     7,566,592 um2   7,541,400 um2
cells (synthesis)     16,016          15,933          12,248          12,337
mutants, all          26 of 30        26 of 30        24 of 30        25 of 30
lines, branches       99.1%, 95.9%    99.1%, 96.8%    99.3%, 97.0%    99.3%, 98.0%
====================  ==============  ==============  ==============  ==============

The top's setup slack fell from +1.11 to +0.68 ns: its worst path is now the
read of bank ``even1`` into its read register, whose clock the padding brings
level with the registers' taps, where the builder had set it early (useful
skew on that path). Both outlines meet the new die-area goals (975,000 and
7,650,000 um2). The strict antenna check of the merged top GDS found no
marker, and every project check passes.

Not run: the exit run on the synthesized netlists (sign-off's gatesim runs
the same bench on them), and a second strict antenna check on the placement
variant of run 9.

Release, run 11
---------------

A fresh clone of commit abda1d4, release 1.0, rebuilt both levels with
``make signoff``. Its DEF, GDS and netlists are byte-identical to run 10's,
both records matched ``runs/signoff.csv``, and every project check passed. The
release bars followed::

    make signoff:
    SIGNOFF PASS sync_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN ditchling_sync (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
    all checks passed
    signoff run --release:
    SIGNOFF PASS sync_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL ditchling_sync (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

The partition is signed off. The top is not: at a release the pending row
does not hold, and the mutant bar is missed by one (25 of 30 against 26).

=========================  ================  ================
figure                     before closure    release 1.0
                           (run 8)           (run 11)
=========================  ================  ================
``clk_core`` insertion     2.56 ns           2.12 ns
``clk_core`` skew          0.52 ns           0.45 ns
``clk_cfg`` insertion      3.04 ns           1.87 ns
top setup / hold           +1.11 / +0.141    +0.68 / +0.139
partition setup / hold     +1.34 / +0.080    +1.31 / +0.056
first readout slack        25 cycles         none (exact)
threshold at reset         8/16              12/16
top mutants                24 of 30          25 of 30
=========================  ================  ================

