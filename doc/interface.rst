Ditchling-SYNC interface
========================

This is what is seen at the ports and registers of ``ditchling_sync`` and of
its partition ``sync_channel``. The behaviour behind it is in the
specification.

Top-level ports
---------------

=====================  =====  =====  ==========  ========================================
port                   dir    width  clock       function
=====================  =====  =====  ==========  ========================================
``clk_smp0..3``        in     1                  channel sample clocks, 102.4 MHz
``smpN_i``             in     16     clk_smpN    in-phase sample, two's complement
``smpN_q``             in     16     clk_smpN    quadrature sample
``smpN_valid``         in     1      clk_smpN    sample present
``clk_core``           in     1                  core clock, 100 MHz
``out_data``           out    256    clk_core    channel N in bits [64N+63:64N]
``out_valid``          out    1      clk_core    beat present
``out_ready``          in     1      clk_core    beat taken when high with out_valid
``out_mask``           out    4      clk_core    channels present in this bonded symbol
``out_symbol``         out    8      clk_core    bond index of this symbol
``clk_cfg``            in     1                  register ring clock, 25 MHz
``rst_n``              in     1      async       chip reset, active low
``ring_in_valid``      in     1      clk_cfg     ring word present
``ring_in_data``       in     16     clk_cfg     ring word
``ring_out_valid``     out    1      clk_cfg     ring word present
``ring_out_data``      out    16     clk_cfg     ring word
``pm_req``             in     4      clk_core    run request per channel
``pm_ack``             out    4      clk_core    running per channel
``test_mode``          in     1      static      scan test; opens gates, bypasses resets
``scan_en``            in     1      shift       scan shift enable
``scan_in``            in     40                 [7:0] top chains, [8N+15:8N+8] channel N
``scan_out``           out    40                 as scan_in
=====================  =====  =====  ==========  ========================================

Within each channel's 64 bits, bits [31:0] hold the earlier sample and bits
[63:32] the later one, each as ``{Q[15:0], I[15:0]}``.

Partition ports
---------------

=================  =====  =====  =========  =============================================
port               dir    width  clock      function
=================  =====  =====  =========  =============================================
``clk_smp``        in     1                 sample clock, after the top's root gate
``rst_smp_n``      in     1      async      sample domain reset
``smp_i``          in     16     clk_smp    in-phase sample
``smp_q``          in     16     clk_smp    quadrature sample
``smp_valid``      in     1      clk_smp    sample present
``clk_core``       in     1                 core clock
``rst_core_n``     in     1      clk_core   read-side reset, released synchronously
``pair_valid``     out    1      clk_core   pair present
``pair_ready``     in     1      clk_core   pair taken
``pair_data``      out    64     clk_core   two samples
``pair_first``     out    1      clk_core   first pair of a symbol
``stop_req``       in     1      clk_core   stop at the end of the symbol
``stop_done``      out    1      clk_core   no more pairs will be written
``locked``         out    1      clk_core   flywheel locked
``all_stopped``    in     1      clk_core   every channel stopped
``clk_cfg``        in     1                 ring clock
``rst_cfg_n``      in     1      clk_cfg    ring reset, released synchronously
``ring_in_valid``  in     1      clk_cfg    ring word present
``ring_in_data``   in     16     clk_cfg    ring word
``ring_out_valid`` out    1      clk_cfg    ring word present
``ring_out_data``  out    16     clk_cfg    ring word
``test_mode``      in     1      static     scan test
``scan_en``        in     1      shift      scan shift enable
``scan_in``        in     8                 chains
``scan_out``       out    8                 chains
=================  =====  =====  =========  =============================================

Register ring
-------------

The ring runs from ``ring_in`` through the top's node, the nodes of channels 0
to 3 and back through the top's node to ``ring_out``. Each node adds one
``clk_cfg`` cycle, so a word takes 6 cycles from ``ring_in`` to ``ring_out``.

A request is two valid words, a header and a data word, not necessarily in
consecutive cycles. Each node counts valid words from its reset and takes
every even one as a header.

=======  ==========================================================
bits     header field
=======  ==========================================================
[15]     1 write, 0 read
[14:12]  node: 0 top, 1 to 4 channel 0 to 3 in ring order, 7 all
[11:8]   zero
[7:0]    register address
=======  ==========================================================

A write puts the data word into the register. A read replaces the data word
with the register's value as the word passes. Node 7 writes every node and
reads nothing. A channel node handles a header whose node field is 1 and
passes headers with fields 1 to 6 on with the field reduced by one, so the
header that leaves ``ring_out`` carries the field less the channels it
passed. Unmapped addresses read 0 and ignore writes.

Top registers (node 0)
~~~~~~~~~~~~~~~~~~~~~~

=======  =================  ====  ======  =============================================
address  name               kind  reset   function
=======  =================  ====  ======  =============================================
0x00     ``id``             RO    0xD5C4  identification
0x01     ``prefix_len``     RW    64      L as written; a write outside 64..256 is ignored
0x02     ``prefix_active``  RO    64      L in use; follows prefix_len while all_stopped
0x03     ``status``         RO    0       [3:0] in bond, [7:4] pm_ack, [11:8] locked
0x04     ``steer``          RW    4       symbol counter loop gain, 2^-(8+steer)
0x08+N   ``drops``          RO    0       symbols of channel N dropped on a pending
                                          slot; saturates at 0xFFFF; a write clears
=======  =================  ====  ======  =============================================

Channel registers (nodes 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  =================  ====  ======  =============================================
address  name               kind  reset   function
=======  =================  ====  ======  =============================================
0x00     ``id``             RO    0x5C01  identification
0x01     ``prefix_len``     RW    64      as at the top
0x02     ``prefix_active``  RO    64      as at the top
0x03     ``thr``            RW    8       [3:0] autocorrelator threshold, thr/16
0x04     ``xthr``           RW    3T/4    [7:0] preamble threshold
0x05     ``gains``          RW    0x61    [3:0] kp, [7:4] ki
0x06     ``status``         RO    0       [0] locked, [1] settings loaded
=======  =================  ====  ======  =============================================
