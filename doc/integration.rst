Integration notes
=================

``ditchling_sync`` is placed between the channel front ends on the south and
the FFT and equalizer on the north. It is one hardened block with four copies
of the partition ``sync_channel`` and eight SRAM banks inside. The chip sees
only the top's pins, supplies, clocks and timing models. The ports and
registers are defined in the interface specification.

Every figure below comes from run 13, the clean rebuild of release 1.1 from
commit 1e33e3a (see the runs table). Each table names the file that it was
read from.

Outline and pins
----------------

The top is 6,672.48 x 1,130.22 um and the partition 1,588.32 x 604.80 um
(DIEAREA in ``build/LEVEL/final/final.def``). Partition N is placed unrotated
at x = 155.04 + 1,628.16 N um, y = 34.02 um, with its two banks above it.

Signal pins follow the data. Each channel's samples, sample clock and
partition scan pins are on the south edge below its partition, and each
channel's 64 output bits are on the north edge above it. The output controls
and the two shared clocks are at the north centre, where the clocks stand over
their trunks' roots, midway between the second and third corridors. The ring, the
power-manager handshake, the chip reset, the test controls and the top's own
scan pins are on the west edge. ``clk_cfg`` enters at the north centre
because a tree from the west edge could not reach the far partition within
its insertion limit.

Pins on the north and south edges are 0.20 x 0.72 um on Metal2, and those on
the west edge 0.72 x 0.20 um on Metal3. Positions are pin centres in um, x
from the west edge for the north and south pins and y from the south edge for
the west pins, read from ``build/ditchling_sync/final/final.def``.

=========  ================  ============  ================  ================
channel N  samples, south    clock, south  scan, south       outputs, north
=========  ================  ============  ================  ================
0          861.6 to 1275.4   1094.9        155.0 to 1714.1   1342.6 to 1742.9
1          2489.8 to 2903.5  2723.0        1783.2 to 3371.0  3310.6 to 3371.0
2          4117.9 to 4531.7  4351.2        3411.4 to 4235.0  4109.3 to 4456.8
3          5746.1 to 6159.8  5973.6        5039.5 to 5863.2  5040.5 to 5313.1
=========  ================  ============  ================  ================

The samples are ``smpN_i``, ``smpN_q`` and ``smpN_valid``, the clock is
``clk_smpN``, the scan pins are ``scan_in`` and ``scan_out`` bits 8 + N and
8N + 12 to 8N + 19, and the outputs are ``out_data[64N+63:64N]``.

==========================================================  =====  ======  ==================
ports                                                       edge   layer   position, um
==========================================================  =====  ======  ==================
``out_valid``, ``out_ready``, ``out_mask``, ``out_symbol``  north  Metal2  x 3037.0 to 3636.0
``clk_core``                                                north  Metal2  x 3373.0
``clk_cfg``                                                 north  Metal2  x 3392.2
``ring_out_valid``, ``ring_out_data``                       west   Metal3  y 10.5 to 48.3
``test_mode``                                               west   Metal3  y 32.3
``scan_en``                                                 west   Metal3  y 34.0
``pm_req``, ``pm_ack``                                      west   Metal3  y 466.6 to 566.6
``ring_in_valid``, ``ring_in_data``                         west   Metal3  y 543.9 to 633.8
``rst_n``                                                   west   Metal3  y 621.2
``scan_out[7:0]``                                           west   Metal3  y 832.9 to 859.7
``scan_in[7:0]``                                            west   Metal3  y 15.5 to 1119.3
==========================================================  =====  ======  ==================

Signals are routed up to TopMetal1. The abstract obstructs every layer from
Metal1 to TopMetal2 over the whole outline, so no wire of the chip may cross
the block.

Supplies
--------

The top's supply pins are horizontal TopMetal2 straps across the block.
TopMetal2 is the kit's top metal and is obstructed over the block elsewhere,
so the chip's grid meets the straps at their ends, 4.8 um inside the west and
east edges. The shapes are those of ``build/ditchling_sync/views/ditchling_sync.lef``.

====  =========  ==========  =========  =====================  =====  ================
net   layer      width, um   pitch, um  lower edges, y um      count  x extent, um
====  =========  ==========  =========  =====================  =====  ================
VDD   TopMetal2  4.0         75.6       77.38 to 1060.18       14     4.8 to 6667.68
VDD   TopMetal2  4.0                    12.00                  1      79.3 to 6667.68
VSS   TopMetal2  4.0         75.6       39.58 to 1097.98       15     4.8 to 6667.68
VSS   TopMetal2  4.0                    20.00                  1      79.3 to 6667.68
====  =========  ==========  =========  =====================  =====  ================

Below them the top has vertical TopMetal1 straps (2.2 um wide, 75.6 um pitch
for each net), the Metal1 rails, and Metal5 straps over the banks (2.0 um
wide, 20 um pitch). Each partition brings its supply up to vertical TopMetal1
straps of the same width and pitch, and the top's TopMetal2 straps join them
by vias where they cross.

Clocks
------

============  ========  =========  ===========
clock         func, ns  shift, ns  source
============  ========  =========  ===========
``clk_smpN``  9.765625  40         front end N
``clk_core``  10        40         chip
``clk_cfg``   40        40         chip
============  ========  =========  ===========

The six clocks are asynchronous to each other. The chip's clock tree must
balance against the insertion below. Insertion is the latest arrival of a
rising edge at any register or SRAM clock pin at either level, counted from
the top's port with the 5% derates, and skew is that latest arrival less the
earliest. The mean is the mean arrival at the top's own registers of the
clock, which the port budgets count from. Insertion and skew come from
``build/checks/clock_report.log`` (``scripts/clock_report.tcl``) and the mean
from the top's sign-off figures (``clock_arrival_*``).

==========  ==========  =====  =====  ==========  =====  =====
clock       insertion,  skew,  mean,  insertion,  skew,  mean,
            slow        slow   slow   fast        fast   fast
==========  ==========  =====  =====  ==========  =====  =====
clk_smp0    1.611       0.433  1.517  0.670       0.184  0.639
clk_smp1    1.573       0.433  1.482  0.654       0.182  0.624
clk_smp2    1.617       0.430  1.533  0.678       0.185  0.652
clk_smp3    1.598       0.431  1.499  0.662       0.179  0.629
clk_core    2.134       0.462  1.801  0.851       0.190  0.810
clk_cfg     1.948       0.323  1.819  0.789       0.136  0.847
==========  ==========  =====  =====  ==========  =====  =====

All figures are in ns. The block's own limits are 4.6 ns of insertion for
``clk_smpN`` and ``clk_cfg``, 2.7 ns for ``clk_core``, and 0.6 ns of skew in
every domain. The timing models carry the same trees as clock-tree-path arcs
on each clock pin, as a function of the input transition.

Port budgets
------------

Every budget counts from the clock's edge at the block's registers, taken at
the register nearest the mean arrival of that clock. A chip tree that meets
the insertion above therefore sees the same edge as the block. An input
budget gives the time after that edge that the chip may take to bring the data
(maximum) and the time that it must hold the data (minimum). An output budget
gives the time that the chip's path from the pin to its register may take
(maximum) and its hold requirement (minimum). Sign-off drives every input
with ``sg13g2_buf_4`` and loads every output with 15 fF.

================================================================  ========  ==========  =========
ports                                                             clock     func, ns    shift, ns
================================================================  ========  ==========  =========
``smpN_i``, ``smpN_q``, ``smpN_valid`` (in)                       clk_smpN  0 to 4.4    0 to 10
``out_data``, ``out_valid``, ``out_mask``, ``out_symbol`` (out)   clk_core  0 to 4.0    0 to 10
``out_ready`` (in)                                                clk_core  0 to 5.0    0 to 10
``pm_req`` (in), ``pm_ack`` (out)                                 clk_core  0 to 4.5    0 to 10
``ring_in_*`` (in), ``ring_out_*`` (out)                          clk_cfg   0 to 20.0   0 to 10
``scan_in`` (in), ``scan_out`` (out)                              chain's   0 to P/4    0 to 10
================================================================  ========  ==========  =========

P is the period of the chain's clock, so a scan pin has 2.44 ns in func on
``clk_smpN``, 2.5 ns on ``clk_core`` and 10 ns on ``clk_cfg``. The budgets
are set in ``constraints/ditchling_sync.sdc`` and bounded by the
``[[timing.port]]`` entries of ``signoff/ditchling_sync.limits.toml``.
``rst_n`` has no port budget and is bounded by 9.7 ns to the reset
synchronizers. ``test_mode`` and ``scan_en`` are static in each mode and are
held by case analysis.

Reset
-----

``rst_n`` is the chip reset, active low. It asserts asynchronously and needs
no relation to any clock in func. Each of the core, cfg and four gate domains
releases through its own two-stage synchronizer, so the clocks must run for
the release to take effect. The channel domains are reset by their power
manager and come out of chip reset stopped. During a chip reset every root
clock gate is open, and it closes two ``clk_smpN`` edges after the release.

In scan shift ``rst_n`` reaches every flop through the reset bypass, and the
tester must drive it like a scan input, changed between 0 and 10 ns after the
chain clocks' rising edge (``constraints/ditchling_sync.shift_reset.sdc``).

The worst recovery and removal slack of each of the 14 reset networks, in ns,
comes from ``build/checks/reset_report_func.log`` and
``build/checks/reset_report_shift.log`` (``scripts/reset_report.tcl``). A
network holds every reset pin that its release register reaches.

===========  =====  ==============  ==============  =============  =============
network      pins   recovery, slow  recovery, fast  removal, slow  removal, fast
===========  =====  ==============  ==============  =============  =============
**func**
core         2880   4.030           7.431           0.989          0.367
cfg          603    30.291          35.922          1.403          0.534
gate0        2      8.532           9.105           0.784          0.270
gate1        2      8.148           8.973           1.104          0.381
gate2        2      8.288           9.027           1.002          0.341
gate3        2      8.452           9.077           0.854          0.296
chan0_core   86     6.166           8.404           2.354          0.818
chan1_core   86     6.621           8.511           1.920          0.712
chan2_core   86     5.762           8.237           2.645          0.936
chan3_core   86     4.358           7.752           3.895          1.365
chan0_smp    2180   5.941           8.068           1.003          0.375
chan1_smp    2180   5.941           8.068           1.003          0.375
chan2_smp    2180   5.941           8.068           1.003          0.375
chan3_smp    2180   5.941           8.068           1.003          0.375
**shift**
core         2880   21.431          26.364          3.147          1.257
cfg          603    20.824          26.122          0.726          0.276
gate0        2      27.229          28.712          1.883          0.716
gate1        2      25.784          28.124          3.195          1.252
gate2        2      24.649          27.658          4.213          1.669
gate3        2      22.992          27.029          5.716          2.241
chan0_core   86     26.961          28.691          1.504          0.507
chan1_core   86     25.081          27.905          3.183          1.209
chan2_core   86     24.391          27.622          3.826          1.473
chan3_core   86     23.470          27.327          4.639          1.730
chan0_smp    2180   24.112          27.593          2.746          0.965
chan1_smp    2180   24.204          27.609          2.670          0.953
chan2_smp    2180   21.608          26.437          5.010          2.010
chan3_smp    2180   20.883          26.307          5.670          2.129
===========  =====  ==============  ==============  =============  =============

In func the four sample networks read the same, because each lies wholly
inside its partition and the four copies are identical. No network misses its
recovery or removal check in either mode or corner. The 20 reset pins outside the networks are the synchronizers' own
stages.

Power manager
-------------

The chip's power manager runs one ``pm_req``/``pm_ack`` handshake per channel
on ``clk_core``. After chip reset every channel is stopped and ``pm_ack`` is
low.

A stop starts when ``pm_req[N]`` falls:

1. The channel stops taking new symbols into the bond.
2. The partition finishes its symbol if it is locked, or cuts it at once if
   it is not.
3. Once the partition reports ``stop_done`` and has offered no pair for 4
   cycles, both channel resets assert and the root clock gate closes.
4. ``pm_ack[N]`` falls when the gate reports closed.

``pm_ack`` falls at most one symbol plus 40 core cycles after the request
(about 11 us at L = 64 and 13 us at L = 256), and within 60 core cycles for a
channel that carries only noise.

A restart starts when ``pm_req[N]`` rises:

1. The root gate opens and reports open.
2. The channel's core reset releases, and 4 cycles later its sample reset.
   ``pm_ack[N]`` rises with the second release, about 10 core cycles after
   the request.
3. The partition reloads its settings and acquires timing from the prefix.
   It is in the bond within four bonded symbols of the request.

A request that changes while a transition is under way is served after that
transition ends, so ``pm_ack`` shows both. A restart withdrawn before its
``pm_ack`` therefore gives a ``pm_ack`` pulse, which falls within 60 core
cycles since the channel is still filling its delay line. ``pm_ack`` moves
only to a level that ``pm_req`` has shown since its last move, so the power
manager never sees a transition that it did not ask for. A chip reset during
a stop or a restart leaves every channel stopped, and after the release each
channel follows its ``pm_req``: a channel whose request is high restarts
with ``pm_ack`` rising within 20 core cycles, and one whose request is low
stays stopped. Channels are handled independently.

Register ring
-------------

The ring is a 16-bit path on ``clk_cfg`` from ``ring_in`` through the top's
node and the nodes of channels 0 to 3, back through the top's node to
``ring_out``. A word takes 6 cycles. A request is a header word and a data
word. A write stores the data word, and a read replaces it with the
register's value as it passes. Node 7 writes every node. The header format
and the register map are in the interface specification.

The prefix length must be written with node 7 while every channel is
stopped, and ``prefix_active`` read back before any ``pm_req`` is raised.

Scan test
---------

``test_mode`` is held high for the whole test. It opens every root clock gate
and makes every reset synchronizer pass ``rst_n`` through. ``scan_en`` is high
while the chains shift. In shift all six clocks run at 25 MHz on their own
ports. Each chain has a single clock, so no lockup latches are needed.

================  ========  ==========  =====  ======
chains            clock     flops each  pins   flops
================  ========  ==========  =====  ======
0 to 6            clk_core  410 to 416  west   2,882
7                 clk_cfg   189         west   189
8 + N             clk_smpN  4           south  16
8N + 12 to 8N+17  clk_smpN  360 to 365  south  8,728
8N + 18           clk_core  86          south  344
8N + 19           clk_cfg   104         south  416
================  ========  ==========  =====  ======

A chain's number is its bit of ``scan_in`` and ``scan_out``. The 44 chains
hold 12,575 flops. The longest holds 416, so a load takes 416 shift cycles.
Chains 8 to 11 run on the raw sample clocks ahead of the root gates. The
chain clocks are listed in ``constraints/scan_chains.tcl``, and the flops in
chain order in ``build/ditchling_sync/place/scan_chains.txt`` and
``build/sync_channel/place/scan_chains.txt``. The scan shift check of
``make checks`` shifted every chain of the routed netlists end to end without
a mismatch.

Estimates
---------

Some figures rest on typical-only or abstract models and are estimates:

- Power is 182.5 mW at the typical corner (1.20 V, 25 C) only, in the
  testbench's workload run, with activity from a simulation without cell
  delays, so glitch power is left out. Each partition counts with the
  37.0 mW of its own run. Of the total, 159.7 mW is in the partitions and
  banks and 22.8 mW in the top's own cells (sign-off power).
- IR drop is static, from that typical power, with ideal supplies at each
  level's own pins. The top is analysed with each partition as its abstract,
  and the partition on its own, so the two drops are added, to 0.153% on VDD
  and 0.171% on VSS in all (``build/checks/ir_split.log``). Dynamic drop and
  electromigration were not analysed.
- The extraction rules are nominal. The slow and fast SPEF scale the
  capacitance by 1.12 and 0.88 and keep the nominal resistance.
- The kit's SRAM models at the fast corner are at 1.32 V and -55 C, against
  -40 C for the cells.
- The top's sign-off times each partition through its timing model. Flat
  timing across the hierarchy in func gives setup +0.665 ns and hold
  +0.050 ns (``build/checks/flat_timing_func.log``).
- The timing models leave out path exceptions that name ``-through`` or
  ``-to``, so their arcs can be tighter than the block's own timing. They
  carry no supply pins.

Release 1.2
-----------

Release 1.2 adds a count of lock losses to each channel (channel address
0x07) and changes the channel ``id`` to 0x5C02, by ECO 1 on the release 1.1
layout. ``make handoff`` delivers release 1.2. For the chip, against release
1.1 (runs 13 and 14):

- The abstracts of both levels are the same files: outline, pins and
  obstructions are unchanged. The top's own cells, places and wires are
  unchanged, and only the partition's GDS inside it differs.
- The top's Liberty moves by at most 0.061 ns at the slow corner: the
  ``clk_cfg`` minimum period (14.45 to 14.51 ns, against 40 ns) and the scan
  outputs of the partitions' chains (0.017 ns later). No functional port arc
  moves by more than that.
- Inside the top, the partition's model reads ``ring_in_valid`` 0.41 ns and
  ``rst_cfg_n`` 0.44 ns later at the slow corner, as the new read terms and
  registers load them. The ring keeps 20 ns each way.
- The top's delivered constraints are the same files. The partition's name
  other reference registers for some of the ring's budgets, with the same
  budgets.
- Software reads the channel ``id`` to find ``losses``: 0x5C01 in release 1.1
  (where 0x07 reads 0), 0x5C02 in release 1.2.

Release 1.3
-----------

Release 1.3 is the design, layouts and views of release 1.2, with a check
added and the specification's root gate rules stated (Clock gate control):
the chip sees no change, and ``make handoff`` delivers the same files. The
new check, ``make check-root-gates``, runs every run of the top's bench with
each partition's clock pin watched: it sees every ``clk_smpN`` edge while the
chip reset or test mode holds the gate open and while the channel runs, none
while the channel is stopped, and at least four before a restart's
``pm_ack``. A chip that relies on a stopped channel's clock power can read
these rules as the design's.

Release 1.4
-----------

Release 1.4 is again the design, layouts and views of release 1.2, with the
bench extended: the chip sees no change, and ``make handoff`` delivers the
same files. The bench now produces and checks a restart withdrawn before its
``pm_ack`` and a chip reset during a stop and during a restart, whose
outcomes are stated under Power manager above, and every run checks that
``pm_ack`` moves only as ``pm_req`` has asked. A power manager that relies on
these outcomes can read them as checked on the RTL and the routed netlists.

Release 1.5
-----------

Release 1.5 mends six faults of release 1.2 by ECO 2 on its layouts (see the
specification, Repairs), and ``make handoff`` delivers release 1.5. For the
chip, against release 1.2:

- The abstracts of both levels are the same files: outline, pins and
  obstructions are unchanged.
- The partition's ``all_stopped`` pin is a ``clk_cfg`` input, driven by the
  top's one synchronizer, with the ring's 20 ns budget. Its other timing arcs
  move by at most 0.004 ns at the slow corner.
- The top's ``pm_req`` inputs now also reach the sequencers' test-mode
  term: their setup requirement at the slow corner rises by up to 0.81 ns
  (to 1.07 ns at the slowest input transition) and their hold requirement
  falls by up to 0.73 ns, against a 10 ns period. No other functional port
  arc moves by more than that.
- The delivered constraints keep every budget; the partition's name
  ``all_stopped`` under ``clk_cfg``, and both levels name other reference
  registers for some budgets.
- Software sees no new register and no changed ``id``. What changes at the
  ports is the mended behaviour: a symbol begun before a stop is read out, a
  restart that arms on a peak's slope locks on the next peak, readouts keep
  their start times when two placements come within one delay, a channel
  stopped in test mode writes nothing, every node takes a new ``L`` in the
  same ``clk_cfg`` cycle, and a lock lost after a stop no longer cuts the
  symbol.

Hand-off views
--------------

``make handoff`` collects the views of the last build in
``build/handoff/LEVEL/``, one folder for the top and one for the partition,
whose views the top's netlist and parasitics need. Run 20 built every view of
release 1.5 with ``make signoff`` and read them back with ``make
checks-eco2``.

=====================  ============================  ========================  ========================
file                   made by                       checked, partition        checked, top
=====================  ============================  ========================  ========================
``LEVEL.gds``          ``make gds``, merged with     sign-off DRC and LVS      sign-off DRC (main
                       the kit's cells and SRAMs,                              rules) and LVS, with the
                       and the top with the                                    partition as a black box
                       partition's GDS
``LEVEL.lef``          ``make views-LEVEL``, in the  read by the top's layout  read back on the
                       slow corner's session         and sign-off; read back   technology LEF
                                                     on the technology LEF     (``check-views``)
                                                     (``check-views``)
``LEVEL_CORNER.lib``   ``make views-LEVEL``, one     the top's sign-off times  timed in a context
                       session a corner, in func,    the top through them;     netlist against the
                       without input drivers         timed in a context        flat run
                                                     netlist against the       (``check-views``)
                                                     routed partition
                                                     (``check-views``)
``LEVEL.v``            ``make gds`` (final stage)    flat timing and scan      flat timing and scan
                                                     shift checks              shift checks
``LEVEL_CORNER.spef``  ``make gds`` (final stage)    flat timing, clock and    flat timing, clock and
                                                     reset reports             reset reports
``LEVEL.MODE.sdc``     ``make views-LEVEL``,         read alone on the routed  read alone on the routed
                       written by the timer from     netlist, slack equal to   netlist, slack equal to
                       the routed level once the     the project's             the project's
                       project's constraints are     (``check-views``)         (``check-views``)
                       read
=====================  ============================  ========================  ========================

Sign-off's equivalence with synthesis (with ``scan_en`` low) and its LVS read
the same netlist as ``LEVEL.v`` from the DEF, and the flat timing, clock,
reset and scan shift checks are those of ``make checks``.

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C). Each corner's model is written in a session of its own, so
that the fast model keeps the fast corner's delays. The top's models are
written with the partition's model of the same corner and carry the ports'
arcs in func. Both levels' models are written from constraints without input
drivers.

The project's constraints are Tcl and source the sign-off command's SDC
helper, which names a register clock pin as each budget's reference. The
delivered ``LEVEL.func.sdc`` and ``LEVEL.shift.sdc`` are what the timer wrote
from the routed level once those constraints were read: plain SDC, in which
each budget names its reference register by ``-reference_pin``. Read alone on
the routed netlist (the top with the partition's models), they give the same
slack on every clock as the project's constraints, to 0.1 ps.

Reading the views back
----------------------

``make check-views`` reads the views as an integrator would, and
``doc/views_readback.rst`` gives the method and the derivation of its
tolerances. In run 13:

- Each abstract, read on the kit's technology LEF, is the size of its outline
  (6,672.48 x 1,130.22 um and 1,588.32 x 604.80 um), all 541 and 162 signal
  pins lie on the edge and layer stated above, and every layer that the level
  routes is obstructed over the whole outline.
- Each model, timed at each corner on a netlist that holds the level alone
  under the delivered func constraints, gives the worst setup and hold slack
  of every port group (samples, output bus, ready, ring, power manager, and
  the partition's stop handshake) within the derived tolerance of the flat
  routed run. A delivered budget counts from a register inside the level,
  which a model has not, so the context moves it to the model's clock pin
  with the model's internal clock latency added.
- The partition's ``stop_req`` and ``all_stopped`` are bounded only by the
  9.7 ns crossing bound, which ignores clock latency. The model's setup arcs
  take off the capture register's internal latency, so the model reads these
  two ports optimistic by that latency: 0.72 ns of ``clk_smp`` and 0.67 ns of
  ``clk_cfg`` at the slow corner. The top's sign-off reads the same arcs, so
  its slack there is as optimistic. Flat timing across the hierarchy meets
  these paths with more than 5 ns to spare, and a tighter bound on them must
  be checked flat.

Known weaknesses
----------------

These bear on the chip's timing. The others, of the bench, the project's
checks and ECO 1, are in the release notes (Known weaknesses), and those that
bear on the top's sign-off verdict in the README (Status).

- The timing models read the partition's ``stop_req`` (and, up to release
  1.2, ``all_stopped``) about 0.7 ns optimistic at the slow corner, since
  these ports are bounded only by a crossing bound that ignores clock latency
  and the models' arcs count the capture register's. The top's sign-off reads
  the same arcs; flat timing meets those paths by more than 5 ns.
- The partition's insertion behind its pins comes from its views' session,
  where the pins have no driver. At the top the ``clk_core`` pins' slew
  (0.10 ns) adds about 0.05 ns to it by the model, and the ``clk_cfg`` pins'
  (0.045 ns) about 0.015 ns, so the partitions' registers end that much after
  the padding's aim.
- The partition's hold slack is +0.056 ns, and flat hold across the
  hierarchy +0.050 ns at the fast corner.

Open items
----------

Release 1.5's top is signed off (``ditchling_sync_eco2``, runs 19 and 20).
The top is not signed off at releases 1.1 to 1.4: its sign-off is open on
mutants alone (25 of 30 caught, against 26). The five survivors change nothing
that a port shows, which the check's own proof leaves undecided and the
project's proofs show (``make check-survivors``): ``readout`` ``start_time``
without reset, ``chan_input`` ``loaded`` without reset, ``chan_ring_node``
``offer_ki`` without reset, the ``timing_flywheel`` phase bit 20 held at 0 on
a wrap, and the root gate enable held at 1. The last one lets a stopped
channel's clock run on; the sign-off's bench cannot see the partition's clock
pin, and ``make check-root-gates`` catches it (``make
check-root-gates-case``). None of them changes the views or the timing in
these notes.
