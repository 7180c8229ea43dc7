First routing and sign-off
==========================

Both levels were taken from placement through the clock trees, routing, fill
and the GDS merge, and the partition's views were written one corner a
session. The flow's figures below come from its final extraction.

=============================  ==============  ==============
figure                         sync_channel    ditchling_sync
=============================  ==============  ==============
utilization                    53.5%           31.1% (strips)
setup, slow (smp, core, cfg)   1.22, 2.03,     3.83, 1.11,
                               16.3 ns         15.6 ns
hold, fast                     0.086 ns        0.098 ns
router DRC markers             0               0
antenna violations             0               0
global-route overflow          0               0
=============================  ==============  ==============

Clock insertion through the hierarchy at the slow corner was 1.13 to 1.70 ns
for ``clk_smpN`` (limit 4.6), 1.84 to 2.30 ns for ``clk_core`` (limit 2.7)
and 2.26 to 2.57 ns for ``clk_cfg`` (limit 4.6), with at most 0.47 ns of
skew in any domain (limit 0.6).

Partition sign-off
------------------

The first whole sign-off of the partition failed on items outside the
layout. Every layout and deck check passed, DRC with the extra rules and LVS
included. The failures and their fixes:

- bench, coverage, mutants, gatesim, power and IR could not run, because the
  bench file list lacked the sample source::

    the bench does not build: %Error: tb/ditchling_tb.sv:176:3: Can't find
    typedef/interface: 'sample_source'

  The list was completed.
- crossings: 567 crossings had no entry. Each scheme is now listed with its
  reason (Gray pointers, FIFO words, the settings handshake and bundle, the
  status synchronizers, the sample reset).
- rtl: ``rst_core_n`` and ``rst_cfg_n`` were declared synchronous, but reset
  their registers asynchronously. The design file now says so.
- slack, shift only: ``stop_req`` and ``all_stopped`` had a 20 ns input delay
  in shift against the 9.7 ns crossing bound::

    setup/shift/slow_1p08V_125C: -11.621 ns (at least 0), stop_req to
    u_control.u_stop_sync.meta$_DFF_PP0_/D

  The clk_core ports now keep 5 ns in both modes.

Top sign-off groups
-------------------

The top was run group by group against the routed partition's views: slack,
electrical and clocks passed (setup +1.14 ns, hold +0.103 ns), as did
placement, macros, grid, routing, antenna, parasitics, corners, sdc,
constrained and exceptions. LVS passed in 13 minutes and DRC, with the extra
rules, in 82 minutes.

Flow choices that this run settled
----------------------------------

- Placement regions for the west column and south strip held other cells out
  of their rows and pushed repair buffers up to 1.6 mm away (-3 ns). The
  regions now hold their cells during global placement only.
- Soft blockages over the channels between partitions removed about 300
  global-route overflows where readout logic had filled the middle channel.
- Unbuffered ports failed the electrical check (90 ports); every port now has
  a buffer.
- The top's hold margin is 0.2 ns, because the routed trunks lost about
  0.1 ns of hold against the estimate.

Not done in this run: the vertical clock drops were routed on Metal4, not on
TopMetal1 as planned (the router did not take the clock layer setting), and
the trees are the tree builder's own, not a hand-built trunk; the strict
antenna deck and the density rules were not run on the top.
