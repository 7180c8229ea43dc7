First synthesis
===============

Both levels were synthesized at full size at the slow corner (1.08 V,
125 C) from the first complete RTL, with ``PREAMBLE_TAPS`` at 64. The top was
built with ``sync_channel`` as a black box.

==================  ======  ==========  ===========
level               cells   registers   area um2
==================  ======  ==========  ===========
``sync_channel``    16,018  2,372       604,155
``ditchling_sync``  12,289  3,087       2,346,630
==================  ======  ==========  ===========

The partition's largest units are the autocorrelator (7,887 cells with its
two multipliers and sums), the pair FIFO (2,516), the cross-correlator
(2,084) and the flywheel (1,103). The top's readout holds 5,946 of its cells,
most of them the four-beat skid buffers and the 256-bit output stage.

Tap count
---------

Unit synthesis of the cross-correlator gave 1,131 cells at 32 taps, 1,865 at
64 and 3,354 at 128, about 23 cells a tap. At 64 taps the partition is 18
cells above 16,000, and one tap more or less moves it by 23, so 64 is the
nearest and ``PREAMBLE_TAPS`` stays at 64. The counts before and after the
choice are the same.

The top is 789 cells (7%) above the 11,500 of the estimate. Nothing was
padded or cut to reach either figure.

Slack
-----

With ideal clocks and wires by fan-out, before repair, the partition's worst
path was the settings register ``thr`` into the plateau threshold product
(-1.14 ns) and the top's the symbol counter's steering product (-1.79 ns).
Both are repaired in placement (see the first placement record).
