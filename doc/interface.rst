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
``scan_in``            in     44                 [11:0] top chains, [8N+19:8N+12] channel N
``scan_out``           out    44                 as scan_in
=====================  =====  =====  ==========  ========================================

Within one symbol body, ``smpN_valid`` may be low for at most 20 sample cycles
in all.

Within each channel's 64 bits, bits [31:0] hold the earlier sample and bits
[63:32] the later one, each as ``{Q[15:0], I[15:0]}``.

Partition ports
---------------

==================  =====  =====  =========  =============================================
port                dir    width  clock      function
==================  =====  =====  =========  =============================================
``clk_smp``         in     1                 sample clock, after the top's root gate
``rst_smp_n``       in     1      async      sample domain reset
``smp_i``           in     16     clk_smp    in-phase sample
``smp_q``           in     16     clk_smp    quadrature sample
``smp_valid``       in     1      clk_smp    sample present
``clk_core``        in     1                 core clock
``rst_core_n``      in     1      clk_core   read-side reset, released synchronously
``pair_valid``      out    1      clk_core   pair present
``pair_ready``      in     1      clk_core   pair taken
``pair_data``       out    64     clk_core   two samples
``pair_first``      out    1      clk_core   first pair of a symbol
``stop_req``        in     1      clk_core   stop at the end of the symbol
``stop_done``       out    1      clk_core   no more pairs will be written
``locked``          out    1      clk_core   flywheel locked
``all_stopped``     in     1      clk_cfg    every channel stopped
``clk_cfg``         in     1                 ring clock
``rst_cfg_n``       in     1      clk_cfg    ring reset, released synchronously
``ring_in_valid``   in     1      clk_cfg    ring word present
``ring_in_data``    in     16     clk_cfg    ring word
``ring_out_valid``  out    1      clk_cfg    ring word present
``ring_out_data``   out    16     clk_cfg    ring word
``test_mode``       in     1      static     scan test
``scan_en``         in     1      shift      scan shift enable
``scan_in``         in     8                 chains
``scan_out``        out    8                 chains
==================  =====  =====  =========  =============================================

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
passed. Unmapped addresses read 0 and ignore writes, and so do the bits outside
a register's fields. The range check of ``prefix_len`` takes the whole data
word.

Top registers (node 0)
~~~~~~~~~~~~~~~~~~~~~~

=======  =================  ====  ======  =============================================
address  name               kind  reset   function
=======  =================  ====  ======  =============================================
0x00     ``id``             RO    0xD5C4  identification
0x01     ``prefix_len``     RW    64      L as written; a write outside 64..256 is ignored
0x02     ``prefix_active``  RO    64      L in use; follows prefix_len while all_stopped
0x03     ``status``         RO    0       [3:0] in bond, [7:4] pm_ack, [11:8] locked;
                                          a stopping channel's in-bond bit clears
                                          one clk_core cycle after the stop asserts
                                          the channel's resets
0x04     ``steer``          RW    4       symbol counter loop gain, 2^-(8+steer)
0x08+N   ``drops``          RO    0       symbols of channel N dropped on a pending
                                          slot; saturates at 0xFFFF; a write clears
=======  =================  ====  ======  =============================================

Channel registers (nodes 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  =================  ====  ======  =============================================
address  name               kind  reset   function
=======  =================  ====  ======  =============================================
0x00     ``id``             RO    0x5C02  identification (release 1.2)
0x01     ``prefix_len``     RW    64      as at the top
0x02     ``prefix_active``  RO    64      as at the top
0x03     ``thr``            RW    12      [3:0] autocorrelator threshold, thr/16
0x04     ``xthr``           RW    3T/4    [7:0] preamble threshold
0x05     ``gains``          RW    0xE2    [3:0] kp, [7:4] ki
0x06     ``status``         RO    0       [0] locked, [1] settings loaded
0x07     ``losses``         RO    0       lock losses (release 1.2); saturates at
                                          0xFFFF; a write clears
=======  =================  ====  ======  =============================================

The rows marked release 1.2 are new or changed in that release. Release 1.1
reads 0x5C01 as the channel ``id`` and 0 at 0x07.

``losses`` counts every return of the channel's flywheel from LOCKED to
SEARCH on its fourth miss. A false lock on noise ends the same way and is
counted too. A loss is in the count within two ``clk_smp`` cycles and four
``clk_cfg`` cycles of the flywheel leaving LOCKED. A write to 0x07 clears the
count whatever its data, whether its header names the node itself or node 7,
and the ring reset clears it as well. A stop, a restart and a reset of the
channel's sample domain neither count nor clear it, so the count runs on
across stops.

Settings written to a channel node take effect in the sample domain through
the settings handshake, within 12 ``clk_cfg`` cycles. This bound, and every
other that counts from a write, starts at the cycle in which the write's data
word leaves ``ring_out``. ``thr``, ``xthr`` and ``gains`` take effect while the
channel runs. The prefix length is applied as described below.

Power-manager handshake
-----------------------

``pm_req[N]`` high asks for channel N to run and low asks for it to stop.
``pm_ack[N]`` follows once the transition is complete. Both are on
``clk_core``. After chip reset every channel is stopped, with ``pm_ack`` low.
``pm_ack[N]`` rises only if ``pm_req[N]`` has been high at a ``clk_core``
edge since ``pm_ack[N]`` last fell or the chip reset was released, and falls
only if ``pm_req[N]`` has been low at an edge since it rose.

A stop finishes the symbol in progress if the channel is locked, so
``pm_ack`` falls at most one symbol (about 11 us at L = 64, 13 us at L = 256)
plus 40 core cycles after ``pm_req`` falls. A restart takes about 10 core
cycles to open the gate and release the resets, and ``pm_ack`` rises with the
release of the sample-domain reset. With ``clk_smpN`` running, ``pm_ack`` rises
within 20 core cycles of the start of a restart, which is the request or, when
a stop is under way, the end of that stop. The channel then needs one symbol to
fill its delay line, at most one more to see a prefix peak, and a third to write
its first whole symbol, so it is in the bond within four bonded symbols of the
request.

Where requests meet
-------------------

==========================================  ==================================================
case                                        outcome
==========================================  ==================================================
stop during a symbol, channel locked        the symbol is finished and read out as usual; the
                                            channel is masked from the next bonded symbol on
stop during acquisition or while unlocked   the channel stops at once; a partial symbol is
                                            discarded by the aligner and never read out
stop of a channel carrying only noise       as above; ``pm_ack`` falls within 60 core cycles
stop just after a symbol start              the symbol has begun, even before its first pair,
                                            so it is finished
restart at any point of the bond's symbol   the channel joins at the bond index whose
                                            boundary is nearest to its first whole symbol
request withdrawn before its acknowledge    the transition under way completes, then the
                                            opposite one runs; ``pm_ack`` shows both. A
                                            withdrawn restart is followed by the stop of a
                                            channel still filling its delay line, so
                                            ``pm_ack`` falls within 60 core cycles of its
                                            rise and no symbol of the channel is read out
chip reset during a stop or a restart       every domain resets and every channel is
                                            stopped. After the release a channel whose
                                            ``pm_req`` is low stays stopped with ``pm_ack``
                                            low. One whose ``pm_req`` is high restarts, and
                                            with ``clk_smpN`` running its ``pm_ack`` rises
                                            within 20 core cycles of the release
two channels stopping in the same cycle     handled independently; the order of their
                                            ``pm_ack`` falls is free
ring write while channels run               ``thr``, ``xthr`` and ``gains`` apply to the
                                            running channel within 12 ``clk_cfg`` cycles;
                                            ``prefix_len`` is stored and waits
write of ``prefix_len``                     the active L of every node and of the symbol
                                            counter follows while every channel is stopped,
                                            and ``prefix_active`` shows the new L within
                                            8 ``clk_cfg`` cycles of the write; software
                                            writes L with node 7 and reads back
                                            ``prefix_active`` before raising any ``pm_req``.
                                            A ``pm_req`` that rises within 8 ``clk_cfg``
                                            cycles of the write may start that channel with
                                            either value
channel restarted while a new L is pending  the channel reloads the active L, so it rejoins
                                            the bond at the bond's L
``out_ready`` held low                      nothing is lost while the core cycles with
                                            ``out_ready`` low during one readout total at
                                            most ``2P - 2W - 1544`` (81 at L = 64, 72 at
                                            L = 256); past that the earliest channel's
                                            symbol two indices on may be dropped, masked for
                                            its index and counted in ``drops``
channel outside its offset window           its symbol is dropped and it leaves the bond; its
                                            next symbol within the window rejoins it at the
                                            nearest boundary's index
all channels out of the bond                the next locked channel's first symbol places the
                                            boundary and joins with offset zero
loss of lock meeting a clear of ``losses``  the count rises at the third or fourth
                                            ``clk_cfg`` edge after the loss's request rises,
                                            as its synchronizer resolves. A clear whose data word passes the node
                                            in the cycle of that rise comes first, so
                                            ``losses`` reads 1. A clear in an earlier cycle
                                            leaves 1 and a later one leaves 0, so relative to
                                            the loss itself the order is free within that
                                            window
read in the cycle the count rises           returns the count before the rise
loss crossing at a sample-domain reset      a loss whose request is still crossing into
                                            ``clk_cfg`` when the channel's sample domain is
                                            reset is counted once if the request has passed
                                            the synchronizer before the reset lowers it, else
                                            not at all, and never twice. The reset itself is
                                            never counted
read just after the ring reset              in functional mode, a read in the first ``clk_cfg`` cycle after the
                                            release returns 0 at 0x07, as every register
                                            returns its reset value, and leaves ``ring_out``
                                            after the ring's usual 6 cycles
loss during the previous loss's handshake   the new loss is dropped and not counted. This
                                            cannot happen in operation, since the handshake
                                            ends within about 0.3 us and losses come about
                                            four symbols (40 us) apart at the least
==========================================  ==================================================

Resets by domain
----------------

Every reset asserts at once, with no clock edge, whether or not the domain's
clock runs. From that moment until the first edge after its release, every port
of the domain accepts nothing (``pair_ready``-driven reads, ring words and
sample inputs are ignored) and every output shows the value below.

=========================================================  ==========  ========
outputs                                                    domain      in reset
=========================================================  ==========  ========
``out_valid``, ``out_data``, ``out_mask``, ``out_symbol``  core        0
``pm_ack``                                                 core        0
``ring_out_valid``, ``ring_out_data``                      cfg         0
partition ``pair_valid``, ``pair_data``, ``pair_first``    chanN core  0
partition ``stop_done``, ``locked``                        chanN core  0
partition ``ring_out_valid``, ``ring_out_data``            cfg         0
=========================================================  ==========  ========

A register read over the ring after the cfg domain's release shows the reset
value of the register tables until it is written. A status bit that a domain
in reset drives reads 0 from two ``clk_cfg`` cycles after that reset asserts.
A channel's ``status`` therefore reads 0 while its sample domain is in reset,
even with ``clk_smpN`` stopped. After a chip reset ``pm_ack`` stays low until
the channel's gate has reported open, which needs edges of the raw
``clk_smpN``.

==============  ==============================================================
domain          effect of its reset alone
==============  ==============================================================
core            all ``clk_core`` logic of the top: channel state machines,
                symbol counter, aligners and readout restart; ``out_valid``
                and ``pm_ack`` are low; channels are stopped
cfg             every ring node and the settings they hold return to their
                reset values; words in flight on the ring are lost
gateN           the root gate of channel N is open while the reset is held
                and closes two edges after the release, until the core domain
                asks for it again
chanN core      partition N's FIFO read side; ``pair_valid`` is low
chanN smp       partition N's acquisition, strip and FIFO write side; the
                settings are loaded again after the release
==============  ==============================================================

The core, cfg and gate domains are reset only by ``rst_n``. The two channel
domains of channel N are reset by its stop and released by its restart.

With ``test_mode`` high and ``scan_en`` low, ``rst_n`` alone asserts and
releases every domain, both domains of each channel included, with no
synchronizer, so a ring word in the second ``clk_cfg`` cycle after the release
is taken. Every root gate is open whatever ``pm_req`` asks, so each channel's
sample domain runs and loads its settings. The gates' open reports are still
cleared by ``rst_n``, so ``pm_ack`` follows a raised ``pm_req`` only once the
raw sample clock has run. A stop resets nothing in test mode, and the top holds
the channel's ``stop_req`` high from the stop until the channel is restarted,
so a channel stopped with ``pm_req`` writes nothing into the bond, although its
detectors keep running and its status can show a lock. A channel that has not
been started since the release is held stopped the same way.

Scan chains
-----------

==========================  ============  ==========================================
chain (scan_in, scan_out)   clock         pins
==========================  ============  ==========================================
[6:0]                       clk_core      west edge
[7]                         clk_cfg       west edge
[8 + N]                     clk_smpN raw  south edge, below partition N
[8N+17:8N+12]               clk_smpN      south edge, below partition N
[8N+18]                     clk_core      south edge, below partition N
[8N+19]                     clk_cfg       south edge, below partition N
==========================  ============  ==========================================

Inside the partition the same chains are ``scan_in[5:0]`` on ``clk_smp``,
``scan_in[6]`` on ``clk_core`` and ``scan_in[7]`` on ``clk_cfg``.
