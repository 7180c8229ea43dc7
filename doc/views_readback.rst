Reading the hand-off views back
===============================

Each level is handed off with its abstract, its timing models at three
corners and two constraint files, one for each mode. ``make check-views``
reads these views back as the chip's integrator would, and compares what
they give with the routed level. It runs in about a minute and is part of
``make checks``. The figures below come from run 13, the clean rebuild of
release 1.1, unless a line names another build.

Delivered constraints
---------------------

The project's constraints source the sign-off command's ``sdc.tcl``, whose
``at_mean_arrival`` picks the register nearest the mean clock arrival as the
reference of every port budget. A timer without that file cannot read them.
For each level and mode, ``flow/handoff_sdc.tcl`` therefore reads the routed
database at the slow corner with its parasitics (the top with the partition's
views), reads the mode's constraints with input drivers and a built tree, and
writes them back with ``write_sdc -digits 4`` as
``build/LEVEL/views/LEVEL.MODE.sdc``. Each budget then names its reference
register as ``-reference_pin``. ``make handoff`` copies these two files instead
of the sources in ``constraints/``.

The written file is read alone, with none of the sign-off command's
procedures defined, on the netlist that the level's own sign-off times: the
partition on its routed netlist, and the top on its routed netlist with the
partition's slow model in each ``u_channelN``. Each is read with its own
parasitics. The file must read without an error or an unmatched name, and
the worst setup and hold slack that each clock captures must equal that of
the project's constraints on the same netlist within 1 ps. Both levels and
both modes agree to the printed 0.1 ps.

The top is not read on the flat netlist here, because its constraints carry
no bound for the partitions' internal crossings, so flat timing under them
shows negative setup slack on ``clk_smpN`` and ``clk_cfg`` in func. The flat
timing check adds those bounds in ``constraints/ditchling_sync.flat.sdc``.
On the top's own netlist both files give, in func at the slow corner:

========  =============  ===========
clock     setup, ns      hold, ns
========  =============  ===========
clk_cfg   3.6874         0.5438
clk_core  0.6650         0.4080
clk_smp0  3.8706         0.6093
clk_smp1  3.8705         0.5897
clk_smp2  3.8736         0.5847
clk_smp3  2.9313         0.5938
========  =============  ===========

Abstract
--------

The abstract is read on the kit's technology LEF alone. The macro's size must
equal the DIEAREA of ``build/LEVEL/final/final.def``, every signal pin must
have all its shapes on its edge's layer and touch that edge, every signal pin
must belong to exactly one edge, and the obstructions must cover the whole
outline on every layer that the level routes or uses for its supply.

The top's edges are those of the integration notes. The partition's come from
``channel_pins`` in ``flow/settings.tcl`` and the ring pins placed in
``flow/floorplan_sync_channel.tcl``:

=====  ======  ====================================================================
edge   layer   partition pins
=====  ======  ====================================================================
south  Metal2  ``smp_i``, ``smp_q``, ``smp_valid``, ``clk_smp``, ``rst_smp_n``,
               ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
north  Metal2  ``pair_valid``, ``pair_ready``, ``pair_data``, ``pair_first``,
               ``stop_req``, ``stop_done``, ``locked``, ``all_stopped``,
               ``clk_core``, ``rst_core_n``
west   Metal3  ``ring_in_valid``, ``ring_in_data``, ``clk_cfg``, ``rst_cfg_n``
east   Metal3  ``ring_out_valid``, ``ring_out_data``
=====  ======  ====================================================================

The partition routes signals on Metal2 to Metal5 with Metal1 rails and
TopMetal1 supply straps, and the top on Metal1 to TopMetal2, so the abstracts
must obstruct Metal1 to TopMetal1 and Metal1 to TopMetal2. All 162 and 541
signal pins are on their edges, and every layer is covered.

Timing models in a context
--------------------------

For each corner, ``scripts/context_netlist.py`` writes a netlist with the
level's ports that holds the level as ``u_level``, from the pin list of that
corner's model. It is timed with the kit's libraries of the corner, the
level's model alone (the top's model stands without the partition's) and the
delivered func constraints. The same ports are timed in the flat routed run:
the level's routed netlist with its parasitics under the project's func
constraints, the top across the hierarchy as in the flat timing check.

The delivered budgets count from a register inside the level, which the model
has not. Its clock pin sees the port's driver only (0.066 ns of
``clk_core`` at the partition), while the reference register sees the level's
clock tree as well (0.37 to 0.40 ns). The model gives that tree as its
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, which
``report_clock_latency -include_internal_latency`` adds and a reference pin's
arrival does not. Each budget is therefore moved to the model's clock pin
``u_level/CLOCKPORT``, with the internal latency L added:

- L is taken midway between the earliest and latest internal latency that the
  report gives at the context's pin slew, at each corner.
- Flat timing starts an input budget at the reference's late edge for setup
  and its early edge for hold, and an output budget at its early edge for
  setup and its late edge for hold. So -max input and -min output budgets take
  1.05 L (the constraints' late derate), and the others 0.95 L.
- Input delays get L added and output delays get L taken off.

With this mapping the partition's reference arrival is met to a few ps:

==========  ======================  ==========================
clock       reference, flat, ns     pin + derated L, context
==========  ======================  ==========================
clk_core    0.3655 / 0.4040         0.3693 / 0.4081
clk_smp     0.7808 / 0.8630         0.7785 / 0.8604
clk_cfg     0.7291 / 0.8058         0.7283 / 0.8050
==========  ======================  ==========================

Early and late arrival, slow corner. The model's arcs already hold the derates
of the level's constraints, and the context does not derate them again.

Tolerance
---------

The tolerance follows from what a model cannot know:

- Reference. The reference is one of the level's registers, so its latency
  lies between the model's earliest and latest. Taken midway, the error is at
  most half that spread, scaled by the late derate. This counts both ways. At
  the slow corner it is 0.005 ns on the partition's ``clk_core``, 0.076 ns on
  ``clk_smp``, and 0.07 to 0.15 ns on the top's clocks, whose models span the
  gate registers, the banks and the partitions' pins.
- Interpolation. Between the table points 0.039 and 0.174 ns, where the
  context's clock pin slews lie, the clock-tree-path and check tables bend
  little: h^2/8 times the second
  difference is 0.7 ps on the top's ``clk_core`` and 0.6 ps on the
  partition's ``clk_smp``. We allow 2 ps, which counts both views.
- Shared clock path. Flat timing credits an output path with the late less
  early delay of the clock tree that its register shares with the reference
  (0.038 ns on the partition's ``pair_first`` at slow). The model's
  clock-to-output arc cannot know where the two part, so a group with outputs
  may come out lower by up to 0.10 of the latest internal latency plus the
  port's own early-to-late spread. This counts one way only.

Each port is judged on its own, with the terms of the clocks that its budgets
name. A group's line gives its worst slack in both runs and the port whose
difference uses the largest share of its tolerance, and the group passes
when each of its ports does. Exceptions are not in the tolerance: a port
that ends at a check in one run and at a bound in the other is a miss.

Crossing bounds
---------------

Where the flat run's worst path of a port ends at a path delay bound, the
model is expected to differ. The crossings are bounded by
``set_max_delay -ignore_clock_latency``, which counts no clock tree, while
the model's setup arc has the capture register's early clock latency taken
off (a hold arc adds its late latency, and a clock-to-output arc holds the
launch register's). Such a port is compared against the flat slack moved by
the derated L of that clock, from the same model's tree-path arcs. Its
tolerance is the budget's term above plus the derated half spread of that
clock's tree. The check prints each of these ports on a line of its own.

Two ports of the partition end at a bound, ``stop_req`` (captured on
``clk_smp``) and ``all_stopped`` (on ``clk_cfg``), both setup. The model
reads them optimistic by these figures, in ns:

===========  ======  ======  =======  ======  ==========  =========
port         corner  flat    context  0.95 L  difference  tolerance
===========  ======  ======  =======  ======  ==========  =========
stop_req     slow    3.5436  4.2460   0.7155  -0.0131     0.0751
all_stopped  slow    3.8447  4.5057   0.6745  -0.0135     0.0160
stop_req     typ     4.0177  4.4525   0.4435  -0.0086     0.0451
all_stopped  typ     4.1648  4.5645   0.4118  -0.0121     0.0135
stop_req     fast    4.2680  4.5494   0.2867  -0.0053     0.0286
all_stopped  fast    4.3550  4.6149   0.2706  -0.0107     0.0115
===========  ======  ======  =======  ======  ==========  =========

The early derate belongs in L. The first flop of the ``all_stopped``
synchronizer is the earliest ``clk_cfg`` register of the partition, and the
arc takes off 0.6652 ns, which is 0.95 of the model's minimum tree path
(0.7002 ns). That port therefore sits at the low edge of its spread, and
uses most of its tolerance.

Integrators must note that the top's sign-off reads the same arcs. The power
manager's ``stop_req`` and the top's ``all_stopped`` into each partition are
timed on the model, where they come out 0.69 and 0.64 ns more optimistic
than on the flat netlist at the slow corner (8.210 against 7.521 ns on
``u_channel0/stop_req`` in release 1.0's build). Both still meet with more than 5.5 ns on the flat
netlist. Any bound tightened on these ports must be checked flat.

Results
-------

Slack at the slow corner, ns, worst over the group in each run. Every port
of every group is within its tolerance at all three corners. The typical and
fast corners follow the same pattern with smaller differences.

==============  ==========  =================  ================  ==================
level           group       setup, ctx / flat  hold, ctx / flat  widest, limit
==============  ==========  =================  ================  ==================
sync_channel    samples     3.665 / 3.658      0.351 / 0.358     -0.007 of 0.078
sync_channel    output bus  3.416 / 3.441      0.437 / 0.462     -0.040 of -0.046
sync_channel    ready       2.230 / 2.231      0.682 / 0.682     -0.001 of 0.007
sync_channel    ring        16.064 / 16.059    0.475 / 0.523     -0.060 of -0.090
sync_channel    stop        3.775 / 3.544      0.620 / 0.652     -0.034 of -0.046
ditchling_sync  samples     4.024 / 4.093      0.473 / 0.412     -0.073 of 0.157
ditchling_sync  output bus  2.972 / 3.111      0.542 / 0.549     -0.197 of -0.348
ditchling_sync  ready       0.790 / 0.766      0.695 / 0.718     +0.024 of 0.145
ditchling_sync  ring        16.173 / 16.179    0.447 / 0.517     -0.070 of -0.262
ditchling_sync  power       3.211 / 3.187      0.503 / 0.510     +0.025 of 0.145
==============  ==========  =================  ================  ==================

The widest difference is the largest share of its own limit over the ports
that end at a check, setup or hold. The stop group's flat setup worst is
``stop_req``, which is judged in the crossing-bound table above, and its
widest difference is that of ``locked``. The top has no port that ends at a
bound.

On the flat netlist, the project's constraints pick the top's references
from the partitions' registers too (``u_channelN/u_fifo.storage[3][12]`` for
``clk_smpN``, ``u_channel3/u_ring_node.u_all_stopped_sync.meta`` for
``clk_cfg``), where the top's own run and the delivered file name top
registers (``u_gate0.u_run_sync.meta``, ``u_ring_node.drops[43]`` in release
1.0's build). The flat run uses the project's constraints, so the top's
samples and ring groups are compared against those references. On release
1.0's build, with the delivered references on the flat netlist, the top's
samples read 3.866 / 0.616 ns and the ring 16.092 /
0.544 ns (setup / hold, slow), against the context's 4.023 / 0.474 and
15.965 / 0.298 ns.

Damaged views
-------------

``make check-scripts-cases`` runs the check on two damaged copies made from
the build:

- the top's abstract with ``out_valid`` moved from the north edge to the south
  edge, which gives
  ``FAIL  ditchling_sync abstract: 271 of 272 north pins on the north edge on Metal2, not out_valid (on south)``;
- the partition's slow model without the setup arc of ``pair_ready``, which
  gives
  ``FAIL  sync_channel slow ready      setup context none flat   2.2306, not pair_ready (a path in one run only)``.
