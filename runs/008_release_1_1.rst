Release 1.1: the top's mutants, its clock plan and the hand-off views
=====================================================================

This round tried the top's five surviving mutants a fourth time, took the
last typed figure out of the top's clock plan, padded ``clk_cfg``'s
partitions against its west tap, and made the hand-off views readable and
read. Run 12 is the build of these changes: the top rebuilt from its
floorplan on commit 5533e57, its whole sign-off, ``make checks`` and a second
placement. Run 13 is a clean ``make signoff`` from a fresh clone of commit
1e33e3a, release 1.1, with ``signoff run --release`` on both levels. No RTL
changed.

.. image:: images/ditchling_sync_run13.png

Top mutants
-----------

In release 1.0 the top's mutants check caught 25 of 30 (bar 26), and the
proof that replaces a mutant which changes no output replaced none of the
five survivors. Each survivor's proof log in the check's ``proofs/`` folder
was empty, and its command line showed why: the proof runs under a CPU limit
of 20 s, and on the top (the RTL of four partitions and eight banks, some
190,000 cells in the proof's netlist) it is stopped before it prints a
verdict.

The configuration now sets ``patience = 10``, which the command's help says
multiplies every tool's time-out. The mutants check was run alone at 10 and
at 40, each with its own output folder:

================  ======  =========  ========  ==========  ==========  =========
run               caught  survived   proved    set aside   proof CPU   time
================  ======  =========  ========  ==========  ==========  =========
release 1.0, 1    25      5          0         1           20 s        783 s
patience 10       25      5          0         1           20 s        367 s
patience 40       25      5          0         1           20 s        379 s
run 12, 10        25      5          0         1           20 s        902 s
================  ======  =========  ========  ==========  ==========  =========

The control-logic draw stayed at 16 of 20 with one proved equivalent (its
bar is met). The proof's limit did not follow ``patience``: every
``proofN.log.cmd`` reads ``prlimit --cpu=20`` at 1, 10 and 40, and the five
proof logs stayed empty, so no survivor was decided and the draw was the same.
The proof reported no difference to work through. The pending row is now a
tool item, and the setting stays at 10 for the top's other tools.

As no legal stimulus reaches the ports from any of the five, the better test
is a proof. ``make check-survivors`` proves, for each survivor, the property
that keeps it from the ports, unbounded, on the smallest RTL that holds it
(``tests/formal``):

===============================  ======================================================  ================
survivor                         property                                                engine
===============================  ======================================================  ================
``readout`` ``start_time``       every start time that is queued or read was written     pdr
without reset                    since reset
``chan_input`` ``loaded``        ``in_valid`` reads ``loaded`` only once it has been     pdr
without reset                    loaded since reset
``chan_ring_node`` ``offer_ki``  the offer is compared or captured only once captured    pdr
without reset                    since the ring reset
root gate enable held at 1       a request closed outside the gate's reset finds the     pdr
                                 channel's sample domain in reset
flywheel ``next_wrap[20]``       a wrapped phase stays below 16 samples, so bit 20 is    k-induction
stuck at 0                       low, for every legal L
===============================  ======================================================  ================

The assumptions name the specification's rules: runs start in chip reset,
``test_mode`` is static, a ring reset comes only with the chip reset, and L
lies in 64 to 256 and is held once a detector has declared or 1,024 samples
have passed. All five prove in about 30 s. A copy of ``readout.sv`` that
leaves reset with an unwritten queue entry fails the check::

    FAIL  readout.sv:122 start_time never reset: every start time read is of an entry
          written since reset: head_read and queued_written fail at step 1

Each proof also failed where it should: ``chan_input`` without the reset of
``sample_present``, a ``channel_power`` that releases the sample reset with
the request, the gate proof without the starting chip reset, and the
flywheel with a bound of one sample (undecided, which fails the check). Two
limits are stated in the README: the harnesses of the first three follow the
RTL's write and read conditions, and the gate's proof covers the reset that
holds the partition, not the extra edges inside it. The offer's proof fails
without the rule that a ring reset comes only with the chip reset: a ring
reset alone during a handshake would let the sample side capture the
offer's reset value. The top cannot do that.

Clock plan
----------

The tap padding took the partition's ``clk_core`` insertion as 0.36 ns from
the settings. The partition's views session now writes its clock report
beside the models, from the same session without port drivers, and the top's
route stage reads each clock's midpoint from it (0.270 ns for ``clk_core``,
0.658 ns for ``clk_cfg``). The padding target is now the latest of the tap
trees' mean arrivals and the partitions' register arrivals (pin plus that
insertion), and a partition's pin on a ``clk_cfg`` drop is padded like a
macro pin on a tap. Run 12 put 9 pads on the ``clk_core`` taps and 24 before
macro pins (22 before), and 2 on the ``clk_cfg`` west tap, whose 189 top
registers had arrived about 0.3 ns ahead of the partitions'.

The first try counted the partition's insertion from its final clock report,
which has the port drivers' delay in it (0.763 ns for ``clk_cfg``). It padded
the west tap three times and left the top's registers 0.25 ns after the
partitions' (skew 0.443 ns). The report from the views' session has no
driver, like the models.

Flat clock report through the hierarchy, in ns (insertion / skew):

=============  ===============  ===============  ===============  ===============
clock, corner  run 10, density  run 9, density   run 12, density  run 12, density
               0.62             0.56             0.62             0.56
=============  ===============  ===============  ===============  ===============
clk_core slow  2.115 / 0.454    2.078 / 0.384    2.134 / 0.462    2.114 / 0.380
clk_core fast  0.833 / 0.175    0.833 / 0.150    0.851 / 0.190    0.845 / 0.160
clk_cfg slow   1.872 / 0.445    1.864 / 0.554    1.948 / 0.323    2.047 / 0.376
clk_cfg fast   0.762 / 0.184    0.761 / 0.228    0.789 / 0.136    0.831 / 0.149
=============  ===============  ===============  ===============  ===============

``clk_cfg`` now keeps 0.22 ns of skew margin at the second placement
(``make second-placement``, density 0.56), where it kept 0.05, and 0.28 ns at
the flow's. ``clk_core`` keeps 0.14 and 0.22 ns, and 0.57 ns of insertion
margin. The top's setup slack at sign-off moved from +0.678 to +0.690 ns and
its hold from +0.139 to +0.119 ns.

Hand-off views
--------------

The project's constraints source the sign-off command's SDC helper, so a
timer without it could not read the delivered files. ``make handoff`` now
delivers, for each level and mode, the constraints that the timer writes from
the routed level once the project's are read, with each budget's reference
register named. ``make check-views`` reads the views back (the method and the
tolerances are in ``doc/views_readback.rst``). On run 13's build it printed
201 ``ok`` lines and no ``FAIL``; a few of them::

    ok    ditchling_sync abstract: 541 signal pins, 0 on no edge's list , 0 on two
    ok    ditchling_sync abstract: TopMetal2 obstructed over the outline, 0.0 um2 open
    ok    ditchling_sync func clk_core setup: delivered 0.6455, project 0.6455 ns
    ok    ditchling_sync slow output_bus setup context   2.9610 flat   3.1338, widest difference
          -0.1735 tolerance -0.3430/+0.1414 ns (out_data[141]) over 269 ports
    ok    sync_channel slow stop_req setup context 4.2460 flat 3.5436 crossing bound: model counts
          clk_smp latency 0.7155 (0.95 of 0.6811 to 0.8252), difference -0.0131 tolerance -0.0751/+0.0751 ns

The read-back found one property of the models (C7 in the review notes). The
partition's ``stop_req`` and ``all_stopped`` are bounded only by the 9.7 ns
crossing bound, which ignores clock latency, while the models' setup arcs
take off the capture register's internal latency. The models therefore read
them optimistic by that latency, 0.72 and 0.67 ns at the slow corner, and so
does the top's sign-off, which times the partitions through them. Flat, these
paths meet by 5.5 ns or more. The check compares them against the flat run
plus that latency, and the integration notes state the figure.

A top abstract with ``out_valid`` moved to the south edge, and a partition
model without the setup arc of ``pair_ready``, fail the check::

    FAIL  ditchling_sync abstract: 271 of 272 north pins on the north edge on Metal2, not out_valid (on south)
    FAIL  sync_channel slow ready      setup context none flat   2.2306, not pair_ready (a path in one run only)

Release, run 13
---------------

A fresh clone of commit 1e33e3a, release 1.1, rebuilt both levels with
``make signoff``. The partition's DEF, GDS, netlist and models are
byte-identical to release 1.0's, and the top's to run 12's. Both records
matched ``runs/signoff.csv``, every project check passed (the views'
read-back and the survivors' proofs among them), and the release bars
followed::

    make signoff:
    SIGNOFF PASS sync_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN ditchling_sync (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
    all checks passed
    signoff run --release:
    SIGNOFF PASS sync_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL ditchling_sync (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults
      fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

The partition is signed off. The top is not: at a release the pending row
does not hold, and the mutant bar is missed by one (25 of 30 against 26).

=============================  ================  ================
figure                         release 1.0       release 1.1
                               (run 11)          (run 13)
=============================  ================  ================
``clk_core`` insertion / skew  2.12 / 0.45 ns    2.13 / 0.46 ns
``clk_cfg`` insertion / skew   1.87 / 0.45 ns    1.95 / 0.32 ns
``clk_cfg`` skew, second       0.55 ns (run 9)   0.38 ns (run 12)
placement
top setup / hold               +0.68 / +0.139    +0.69 / +0.119
partition setup / hold         +1.31 / +0.056    +1.31 / +0.056
flat setup / hold, func        +0.65 / +0.050    +0.67 / +0.050
top power (typical)            182.5 mW          182.5 mW
top mutants caught             25 of 30          25 of 30
survivors proved harmless      none              5 of 5 (own)
views read back                none              both levels
delivered constraints          need the helper   plain SDC
=============================  ================  ================

Not run: the strict antenna check on the second placement, and the exit run
on the synthesized netlists (sign-off's gatesim runs the same bench on
them). The sign-off command's antenna item was tried again at version 1.6d;
its help still states that it reads a partition by its abstract, so the
``strict-antenna`` row stays, and the strict check found no marker.
