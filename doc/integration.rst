Integration notes
=================

These notes are for the chip team that places ``ditchling_sync`` between the
front ends on the south and the FFT and equalizer on the north. The ports are
in the interface specification, and the timing budgets in the constraints of
each mode.

Hand-off views
--------------

``make handoff`` builds both levels and collects their views in
``build/handoff/LEVEL/``:

=============================  ===============================================
file                           contents
=============================  ===============================================
``LEVEL.gds``                  layout, with the kit's cells and SRAMs merged
``LEVEL.lef``                  abstract: outline, pins, obstructions
``LEVEL_slow.lib``             timing model, 1.08 V, 125 C
``LEVEL_typ.lib``              timing model, 1.20 V, 25 C
``LEVEL_fast.lib``             timing model, 1.32 V, -40 C
``LEVEL.v``                    routed netlist, scan chains included
``LEVEL_CORNER.spef``          extracted parasitics of each corner
``LEVEL.func.sdc``,            constraints of the functional and scan shift
``LEVEL.shift.sdc``            modes, with the shared part they source
=============================  ===============================================

The constraints take their port budgets from the mean clock arrival with the
sign-off command's helper (``/opt/signoff/sdc.tcl``), which the reading tool
must also find.

Each timing model is written in a session with only its corner loaded and
from constraints without input drivers, so the chip's own drivers are not
counted twice. The models include the clock tree: a clock port's arcs carry
the insertion delay.

Floorplan and pins
------------------

The top is 6,633 x 1,134 um. Its pins follow the data: each channel's
samples, sample clock and partition scan pins on the south edge below that
channel's partition, each channel's 64 output bits on the north edge above its
banks, ``out_valid``, ``out_ready``, ``out_mask``, ``out_symbol``,
``clk_core`` and ``clk_cfg`` at the north centre, and the ring, the
power-manager handshake, ``rst_n``, ``test_mode``, ``scan_en`` and the top's
own scan pins on the west edge. ``clk_cfg`` enters at the north centre, not
on the west edge, because its tree from the west edge could not reach the
far partition within 4.6 ns.

Signals are routed up to TopMetal1. TopMetal2 carries the supply straps, and
the chip's grid connects to them. The partitions' supply pins are on
TopMetal1 under those straps.

Clocks and resets
-----------------

======================  ==============  ==============
clock                   insertion, slow  insertion, fast
======================  ==============  ==============
``clk_smp0`` to ``3``   1.51 to 1.72 ns  0.63 to 0.71 ns
``clk_core``            2.56 ns          1.01 ns
``clk_cfg``             3.04 ns          1.23 ns
======================  ==============  ==============

The chip's clock tree balances to these figures. All six clocks are
asynchronous to each other. In scan shift all six run at 25 MHz on the same
ports and ``test_mode`` and ``scan_en`` are held high.

``rst_n`` asserts asynchronously and needs no relation to any clock in
functional mode. During a chip reset every root clock gate is open, and it
closes two ``clk_smpN`` edges after the release. In scan shift ``rst_n``
reaches every flop through the reset bypass, and the tester must drive it
like a scan input: changed between 0 and 10 ns after the chain clocks' rising
edge. Recovery and removal are met against that timing on all 14 reset
networks.

Power
-----

In the workload of the testbench, the top draws 179.3 mW and each partition
36.6 mW of that, at the typical corner. The static drop is 0.08% at the top
and 0.09% inside a partition, fed from the top's TopMetal2 straps.

Open items for integration
--------------------------

The design is not signed off. The open items are in the README; none of
them changes the views or the timing that this note gives.
