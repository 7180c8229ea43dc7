First placement
===============

The flow ran through global placement on both levels with scan flops swapped
in and the chains stitched by location, with no timing repair yet.

Partition
---------

The outline came to 1,588 x 609 um from the cells after the scan swap at
54%, smaller than the 1,600 x 720 of the plan because the cells took
278,000 um2 against the 400,000 estimated. Placed utilization was 51.1%.
Every clock met at the slow corner with the estimated wires: ``clk_smp``
+1.21 ns (delay-line read data into ``u_autocorr``), ``clk_core`` +2.02 ns,
``clk_cfg`` +16.15 ns, and the reset and crossing bounds +3.15 and +4.33
ns. The floorplan check passed all eight items, and failed as it should on
three damaged copies (a mirrored SRAM, a pin on the wrong edge, a broken
chain).

Top
---

The top placed at 6,633 x 1,134 um (5.85:1) but missed on long wires, which
no repair had buffered yet:

================================================  =========
path                                              slack ns
================================================  =========
``scan_in[7]`` to the gate chain below channel 3  -8.92
``rst_n`` into ``u_gate_reset3``                  -4.70
``u_gate3`` to ``u_power3`` crossing              -4.16
``out_ready`` to the 256 output registers         -2.05
================================================  =========

Fixes that followed
-------------------

- Top scan chains: ``clk_core`` had 2,880 flops on three chains, over the
  500-flop limit. The top now has twelve chains, seven on ``clk_core``, and
  the four gate-domain chains have their pins on the south edge below their
  partitions instead of the west edge.
- Placement repair (buffering of long nets and setup repair) was added to
  the placement stage, which cleared the remaining misses (see the first
  routing record).

Pictures of both placements are in ``images/sync_channel_place.png`` and
``images/ditchling_sync_place.png``.
