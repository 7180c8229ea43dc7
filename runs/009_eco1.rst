ECO 1: lock-loss counter (runs 14 and 15)
=========================================

Release 1.2 is release 1.1 with ECO 1, a count of lock losses at channel
address 0x07 and the channel ``id`` 0x5C02. The released RTL, bench,
constraints and flow scripts are unchanged, so ``make`` still builds release
1.1. The RTL and bench changes are patches in ``eco/`` that ``make
eco1-sources`` applies to copies under ``build/eco1``. Run 14 is the ECO
built on the release 1.1 databases of run 12 (byte-identical to run 13's),
with the whole sign-off of both ECO levels. Run 15 is the clean ``make
signoff`` of the release 1.2 commit.

How the ECO is made
-------------------

- The patched partition is synthesized by the released script. Its registers
  are compared by name with the released netlist: the 24 new ones are the
  ECO's, and none of the released ones is missing.
- Each new register's fan-in cone is copied from that netlist back to the
  released registers and ports (``flow/eco_cones.py``). The reset of the new
  sample-domain registers is taken from a released register that shares it,
  so the reset synchronizer's test bypass is not copied.
- The new read terms in front of the 16 ``ring_out_data`` registers come from
  a synthesis of their own (``eco/ring_read_terms.sv``): the released next
  state with ``losses`` flipped in on a read of 0x07 and bits 0 and 1 on a
  read of 0x00. No released cell is removed.
- The ECO stage (``flow/eco.tcl``) reads the released routed partition,
  removes the fill, locks every released cell and starts incremental global
  routing. The new cells start at the middle of the released cells that they
  connect to and are legalized around the locked ones. Clock, reset, scan
  enable and other buffered inputs then take the nearest net of their signal
  with room for a load (fan-out 8); a clock pin takes a leaf net within
  100 um, else a new leaf buffer, a copy of the nearest leaf's driver on the
  same parent. The new flops join a chain of their clock after the nearest
  chain register, the synchronizers' first stages just ahead of their second
  stages, and the chains are traced back from the layout.
- The nets whose pins changed lose their wires; the router routes them, and
  the released final stage fills, checks, extracts and writes the views.
- The top is the released top database, read over the new partition views,
  and its GDS is merged with the ECO partition's.

What failed on the way
----------------------

- The first placement put the counter 600 um west of the ring node: the cells
  without a released neighbour started at the origin and 20 rounds of
  averaging did not bring them back. They now start at the middle of the
  anchored cells. Loads were also counted twice, so nine leaf buffers were
  added where three serve.
- An insertion after a chain's last register moved ``scan_out[3]`` to a new
  net and left the old one with a guide and no wire. The last register of a
  chain is no longer an insertion point.
- The reset of a new sample-domain register was a leaf net of the reset tree
  with no room. Nets of a signal are now searched from the root of its tree,
  so a new branch, like a new leaf, is a copy of a driver on a parent with
  room.
- The top was first read from its DEF. Its extraction then lost the clock
  trunks' double width (1,440 against 792 ohm on the ``clk_core`` root net),
  and ``clk_core`` setup read 0.549 against 0.665 ns. The top is now read from
  its database, and its parasitics and timing equal release 1.1's.
- The specification's review (E9) found that a reset whose assertion reaches
  ``locked`` before its copy could mark a loss. The mark is now registered once
  more, which added one flop.

Before and after
----------------

Partition, from the whole sign-off of release 1.1 (run 13) and of
``sync_channel_eco1`` (run 14):

==============================  ================  ================
figure                          release 1.1       ECO 1
==============================  ================  ================
cells added / removed           n/a               143 / 0
cells resized / moved           n/a               0 / 0
nets rerouted                   n/a               250
placed standard cells           18,496            18,639
registers                       2,372             2,396
utilization (project check)     53.2%             53.7%
setup slack                     +1.305 ns         +1.305 ns
hold slack                      +0.056 ns         +0.056 ns
wire length                     798,589 um        809,574 um
power (workload)                37.03 mW          37.10 mW
static IR drop                  0.068%            0.068%
==============================  ================  ================

Of the 143 cells, 24 are the new registers, 116 their cones and the read
terms, and three new leaf buffers (two on ``clk_smp``, one on ``clk_cfg``).
Twenty of the new cells were legalized more than 12 rows from their start,
up to 105 um, because the ring node's area is full; ``clk_cfg`` has 40 ns.

Insertion of the partition's registers behind its pins, from the clock
report of the views (slow corner, ns):

=========  ===============  ===============
clock      release 1.1      ECO 1
=========  ===============  ===============
clk_smp    0.601 to 0.816   0.601 to 0.816
clk_core   0.252 to 0.288   0.252 to 0.288
clk_cfg    0.615 to 0.701   0.616 to 0.732
=========  ===============  ===============

The latest ``clk_cfg`` registers are new ones, so the padding at the top,
which aims at the midpoint, moves by 0.016 ns. The released registers keep
their arrivals.

Through the hierarchy, by ``make checks`` on release 1.1 (run 13) and
``make checks-eco1`` on ECO 1 (slow corner unless named, ns):

====================================  ===============  ===============
figure                                release 1.1      ECO 1
====================================  ===============  ===============
flat setup, func                      +0.665           +0.665
flat hold, func (fast)                +0.050           +0.050
flat setup, shift                     +0.999           +0.596
flat hold, shift (fast)               +0.050           +0.050
``clk_core`` insertion / skew         2.134 / 0.462    2.134 / 0.462
``clk_cfg`` insertion / skew          1.948 / 0.323    1.948 / 0.323
``clk_smpN`` insertion / skew         1.57 to 1.62 /   1.57 to 1.62 /
                                      0.433            0.433
worst recovery / removal, func        4.030 / 0.270    4.030 / 0.270
worst recovery / removal, shift       20.82 / 0.276    20.38 / 0.280
scan chain 3 / 7 of the partition     368 / 104        373 / 123
====================================  ===============  ===============

The flat shift setup figure is the chip reset's recovery in shift mode at a
partition's ``ring_out_data[12]``: the new ``clk_cfg`` registers took free
loads on the partition's ring reset tree, whose model reads ``rst_cfg_n``
0.44 ns later. It meets by 0.60 ns. The exit run gives the same table as
release 1.1 on the patched RTL and on the ECO's routed netlists (rejoin 3
symbols, 0 mismatches, 512 readout cycles), and the workload run reads every
channel's ``losses`` at its end.

Top, ``ditchling_sync_eco1``: no cell added, removed or moved, and every
layer unchanged, by the sign-off's frozen check against the released DEF.
The DEF that the top's final stage writes is byte for byte the released one,
so the sign-off reads the ECO's layout as the database that the open tools
write from it.

Sign-off
--------

.. image:: images/sync_channel_eco1_run15.png
   :width: 100%

The ECO partition, routed (run 15).

Run 14, ``signoff run signoff/sync_channel_eco1.toml``::

   PASS  frozen       9 of 9 items passed
           note: clock_tree: frozen.except allows 27 changes
   PASS  goals        3 of 3 items passed
   figures: ... setup_slack_ns=1.305 hold_slack_ns=0.05635 ...
   SIGNOFF PASS sync_channel_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The ``record`` check was not applicable there, as the run wrote the ECO
levels' rows of ``runs/signoff.csv``.

Run 15 is ``make signoff`` in a fresh clone of commit 90b8f4b. It rebuilt
release 1.1 and ECO 1, byte for byte the layouts of run 14, and ran the four
sign-offs one at a time::

   SIGNOFF PASS sync_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN ditchling_sync (not signed off): 30 passed; open: mutants; ...
   SIGNOFF PASS sync_channel_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN ditchling_sync_eco1 (not signed off): 31 passed; open: mutants; ...

``ditchling_sync_eco1``'s mutants check catches 25 of 30, the same five
survivors as release 1.1 (the ECO's own mutant in its draw,
``u_loss_mark.locked_last`` stuck at 0, is caught by the loss tests). Its row
in ``signoff/pending`` is the released top's tool item, and ``make
checks-eco1`` proves the five on the patched RTL. Both partitions catch 27
of 30 with the bench's new test for the released survivor.

Then ``signoff run --release`` on both ECO levels::

   SIGNOFF PASS sync_channel_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL ditchling_sync_eco1 (not signed off): 31 passed; failed: mutants; ...

While the sign-offs ran, the clone was moved to f27fbf8, which fixes how
``make checks-eco1`` expands its settings: in the first run of those checks
(run 14's build) the design files' function was not yet defined, so the RTL
runs of the reset and exit checks and the survivors' proofs had no design and
failed, as a check that can't run must. The run's ``make checks`` and ``make
checks-eco1`` steps then passed every check, with the figures of the tables
above, and the saturation proof held and failed on its wrapping copy::

   all checks passed
   == eco1-saturation
   ok    losses stops at 0xFFFF and never falls between clears (k-induction)
   the saturation proof failed on a wrapping count

Not run on the ECO build: the second placement of the top, whose layout is
release 1.1's.
