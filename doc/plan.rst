Ditchling-SYNC specification
============================

Ditchling-SYNC is the symbol synchronizer of a four-channel bonded OFDM receiver
for coax and powerline. Each channel front end delivers 16-bit I/Q samples at
102.4 MS/s on its own clock. The block finds each channel's symbol timing from
the cyclic prefix (or from a known preamble), strips the prefix, and reads the
four channels out in lock-step as bonded symbols of 1,024 samples each on a
256-bit valid/ready bus at 100 MHz.

The design is built in IHP SG13G2 as a top level, ``ditchling_sync``, with four
instances (``u_channel0`` to ``u_channel3``) of one hardened partition,
``sync_channel``. This document is the specification. Ports and registers are
listed in the interface specification, and the review findings in the design
review table.

Symbols and notation
--------------------

A symbol is ``NSYM = 1024 + L`` samples: a cyclic prefix of ``L`` samples
followed by a body of 1,024 samples, whose last ``L`` samples equal the prefix.
``L`` is one setting for the whole bond, between 64 and 256 samples (reset
value 64).

Within a channel, samples are numbered ``n = 0, 1, 2 ...`` from the first
sample accepted after the channel's settings are loaded (see `Settings and the
register ring`_). A sample is accepted in every ``clk_smp`` cycle in which
``smp_valid`` is high. Every count below is in accepted samples, never in
cycles. ``x(n) = I(n) + jQ(n)`` with ``I`` and ``Q`` signed 16-bit.

``a >>> k`` is an arithmetic right shift (rounds towards minus infinity),
``sat16`` clamps to [-32768, 32767], and ``wrap(v)`` maps ``v`` into
[-NSYM/2, NSYM/2) by adding or subtracting NSYM.

Channel partition
-----------------

Data path
~~~~~~~~~

The data path is short and fixed. ``chan_input`` registers the 33 sample bits
at the south pins. ``cp_strip`` takes the registered samples and the symbol
start marks of the flywheel, drops the ``L`` prefix samples of each symbol and
packs the 1,024 body samples into 512 pairs. ``pair_fifo`` carries the pairs
to ``clk_core``.

A pair is 64 bits: bits [31:0] hold the earlier sample and bits [63:32] the
later one, each as ``{Q[15:0], I[15:0]}``. The first pair of each symbol carries
``pair_first``.

Cyclic-prefix autocorrelator (``cp_autocorr``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The delay-line SRAM (1024x32) stores ``x(n)`` at address ``n mod 1024``. The
product history SRAM (256x32) stores ``p(n)`` at address ``n mod 256``.

For each sample:

- ``d(n) = x(n - 1024)`` for ``n >= 1024``, else 0.
- ``pr(n) = sat16((I(n) Id(n) + Q(n) Qd(n)) >>> 16)`` and
  ``pi(n) = sat16((Q(n) Id(n) - I(n) Qd(n)) >>> 16)``, where ``d = Id + jQd``.
  So ``p(n)`` is zero while ``n < 1024``.
- ``p(n)`` is written to the history as ``{pr[15:0], pi[15:0]}``
  (``pr`` in bits [31:16]), including the forced zeros.
- ``q(n) = p(n - L)`` read from the history for ``n >= 1024 + L``, else 0.
- ``Pr(n) = Pr(n-1) + pr(n) - qr(n)`` and likewise ``Pi``, 24-bit signed, both
  0 before sample 0. The sum adds exactly the words that it stores, so it
  returns to zero with the signal and never accumulates an offset.
- ``e(n) = min((I(n)^2 + Q(n)^2) >> 16, 32767)``.
- ``E(n) = E(n-1) - (E(n-1) >> 6) + e(n)``, 21-bit unsigned, 0 before sample 0.
  This is the moving energy, an exponential average over about 64 samples.
- ``M(n) = |Pr(n)| + |Pi(n)|``, the correlation metric (25-bit unsigned).
- ``above(n) = 16 M(n) >= thr * ((E(n) * L) >> 6)``, with the 4-bit setting
  ``thr`` (reset value 12, see `Detection threshold`_).
- ``armed(n) = (n >= 1024 + L)``.

The fill counter behind ``armed`` and the forced zeros restarts at every reset
of the sample domain. ``L`` changes only while the channel is in reset, so that
restart also covers every change of ``L``. SRAM read data is replaced by zero
with a multiplexer, not multiplied by zero, so that the unknown contents of an
SRAM after power-up never reach the sums.

Both SRAMs are read ahead. The read of ``x(n - 1024)`` happens at the cycle in
which sample ``n`` is registered, and ``x(n)`` is written to the same address
one cycle later. The history is read at ``(n - L) mod 256`` and written at
``n mod 256``, which never coincide because ``L`` is at least 64. Each read
port is captured by a register at the macro's pins with no logic in between.

When the prefix of a symbol fills the correlation window, ``M`` reaches its
peak at the last sample of that symbol. The next sample is the first prefix
sample of the following symbol.

Plateau detector (``plateau_detect``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The thresholded metric is ``Mt(n) = M(n)`` when ``armed(n)`` and ``above(n)``,
else 0. The reference design uses a differentiator to turn the flat plateau
of a repeated preamble into a peak. The cyclic-prefix metric is already a
triangle whose apex marks the symbol end, so the differentiator reduces to the
comparison of successive samples in the instantaneous peak detector below.

Peak detector (``peak_detect``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Samples are grouped in sixes from the first armed sample: group ``g`` holds
samples ``1024 + L + 6g`` to ``1024 + L + 6g + 5``.

- Instantaneous stage: within each group, a comparator and a maximum register
  keep the largest ``Mt`` and its sample number. The earliest sample wins a
  tie (strictly greater replaces).
- Group stage: at the end of each group, ``G`` is the sum of its six ``Mt``
  values. If ``G > Gbest``, then ``Gbest = G``, the candidate peak is that
  group's maximum sample, and the group counter clears. Otherwise, if
  ``Gbest > 0``, the counter counts up. When it reaches 8, a peak is declared
  at the candidate sample ``np``, and ``Gbest`` and the counter clear.
- From reset, and again after each declaration, the group stage takes no new
  candidate until a group with ``G = 0`` has ended. After a declaration,
  without this rule, the falling slope of a long prefix (L above about 100)
  gives a second and third peak 50 samples apart. From reset, a detector that
  arms on the falling slope of a peak would take the slope as its first
  candidate, up to ``s`` samples after the apex (see `Sizes`_), which at long
  prefixes is beyond the flywheel's reach.

A peak is therefore declared at most 53 samples after ``np``. A detector that
arms on the falling slope of a peak lets that peak pass and declares the next
one.

Preamble cross-correlator (``preamble_xcorr``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cross-correlator works on sign bits only: ``sI(n) = I(n)[15]`` and
``sQ(n) = Q(n)[15]``. The reference has ``T = PREAMBLE_TAPS`` taps ``(rI_k,
rQ_k)``, ``k = 0 .. T-1``. Tap ``k`` is compared with sample ``n - (T - 1 -
k)``, so the newest sample meets the last tap. Over the window:

- ``cI`` counts ``sI == rI``, ``cQ`` counts ``sQ == rQ``,
- ``dQ`` counts ``sQ == rI``, ``dI`` counts ``sI == rQ``,
- ``X(n) = |cI + cQ - T| + |dQ - dI|``, which is the magnitude of the
  correlation with the conjugate reference, halved. A perfect match gives T.

The reference bits come from a 9-bit LFSR ``s``, seeded with all ones. Each
step outputs ``s[0]`` and then sets ``s = {s[0] ^ s[4], s[8:1]}``. The outputs
``b0, b1, b2 ...`` give ``rI_k = b(2k)`` and ``rQ_k = b(2k+1)``. A tap bit of 1
means a negative component, like a sign bit.

Detection is armed from sample ``T - 1``. When ``X(n) >= xthr`` (8-bit setting,
reset value ``3T/4``) and no search is open, a search opens over samples ``n``
to ``n + 7``. At its end a preamble is declared at the earliest sample ``nx``
with the largest ``X`` in those eight. No search opens during the ``NSYM``
samples that follow the last sample of the search that declared a preamble.

A preamble is a symbol whose first ``T`` body samples have the reference's
signs. Its declaration therefore marks the sample with symbol phase
``L + T - 1``. The chosen tap count is 64 (see `Sizes`_).

Timing flywheel (``timing_flywheel``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flywheel counts the symbol phase of the samples in the data path, at the
``chan_input`` register. Its phase register holds an 11-bit integer and a
16-bit fraction, and ``phi(n)`` is the integer part while sample ``n`` is
there. The drift register is signed, in units of 2^-16 sample a sample, and
saturates at +-4096.

Every peak or preamble is applied at exactly the 80th sample after the sample
that it marks (``na = np + 80`` or ``nx + 80``). The expected phase of the
marked sample is ``NSYM - 1`` for a peak and ``L + T - 1`` for a preamble, and
the error is ``err = wrap(expected - (phi(na) - 80))``.

In one sample cycle the flywheel computes, for sample ``n``:

1. ``next = phase + 2^16 + drift``.
2. The event, if one applies at ``n``, as the state table says.
3. The terminal compare: if the integer part of ``next`` is at least NSYM,
   subtract ``NSYM * 2^16``; if ``next`` is negative, add it. A wrap marks
   sample ``n + 1`` as a symbol start.

=========  ========================  ==========================================
state      event at ``n``            action
=========  ========================  ==========================================
SEARCH     peak                      load ``next = 80 * 2^16``, drift 0,
                                     go to LOCKED
SEARCH     preamble                  load ``next = (L + T + 80) * 2^16``,
                                     drift 0, go to LOCKED
LOCKED     either, ``|err| <= 16``   ``next += (err * 2^16) >>> kp``,
                                     ``drift += (err * 2^16) >>> ki``,
                                     mark the symbol as seen
LOCKED     either, ``|err| > 16``    nothing
=========  ========================  ==========================================

The load values follow from the event delay: a peak at ``np`` ends a symbol,
so ``phi(np + 80) = 79`` and the next sample has phase 80. A single peak is
enough to lock, because the symbol start that follows a peak has already
passed when the peak is applied, and a second peak would cost a whole symbol
of the restart budget. A false lock on noise ends after four misses.

In LOCKED, each symbol start with no seen event since the previous start counts
a miss, and a seen one clears the count. An event applied in the same update as
a wrap counts for the symbol that the wrap ends. The fourth miss in a row
returns to SEARCH and clears the drift. ``kp`` and ``ki`` are 4-bit settings
with reset values 2 and 14. With these, a one-sample error moves the phase by
a quarter of a sample at once and the drift by 0.07 samples a symbol, so the
loop follows peak jitter of a few samples without losing lock. If a peak and a
preamble apply at the same sample, the preamble is used and the peak is
dropped. ``locked`` is the LOCKED state.

Accuracy. The flywheel takes each peak as the last sample of a symbol. A
peak's place is its distance from the transmitted symbol's last sample, and a
body's start its distance from the transmitted body's first sample, both in
samples and positive when late. The first two statements below hold for a
lock in which the flywheel applies one peak in every symbol (none missing and
none skipped for an error beyond 16 samples) and no preamble; the third says
what a preamble or a symbol without a peak does instead.

- The first body after a lock starts at the place of the peak that locked the
  flywheel, since the lock loads the phase from that peak alone.
- Later, let ``y`` be the flywheel's lateness, the samples by which its phase
  runs behind the transmitted symbols'. A body starts ``y`` samples late,
  rounded up, and that is also what a peak is compared with, since the error
  takes the phase's integer part. At the reset gains each peak moves ``y`` by
  a quarter of its place less that rounded ``y``, and the drift by 0.066
  samples a symbol for each sample of that difference. So ``y`` is a
  weighted sum of the places of the peaks since the lock, each less its
  rounding (under a sample). The latest peak weighs a
  quarter at once and 0.32 by the next peak, the ones before it 0.28, 0.24,
  0.19 and so on, falling through zero after eight peaks. The weights sum to
  1, and their magnitudes, the lock peak's included, to at most 1.79. With
  every peak of such a lock within ``S`` samples of its symbol's end, every
  body of that lock starts within ``1.79 (S + 1)`` samples early and
  ``1.79 (S + 1) + 1`` late.
- A preamble corrects the phase as a peak does, by a quarter of its own error
  at the reset gains, and is applied within the symbol that carries it, so one
  in the symbol after the lock peak's can move the first body off that peak's
  place. Whether it does follows from the rounding of the second statement: a
  lock peak one sample late followed by a preamble at its body's exact place
  leaves the lateness just under three quarters of a sample, which rounds up
  to one, the lock peak's place. A symbol in which no peak is applied leaves
  the phase to the drift alone, which nothing corrects until the next peak:
  the flywheel runs on at a rate that the later peaks would have cancelled,
  for up to three such symbols in a row before the lock ends, and the bound
  above does not hold for that lock.
- The peaks' places depend on the data, and no bound on them follows from the
  data alone. ``M`` adds the magnitudes of the sum's two parts, so a sample
  beside the apex, whose window holds one unrelated product, can exceed the
  apex, and the group stage can pick a neighbouring group.

Measured, not derived: on symbols of random phase and constant amplitude with
no noise and no preamble, at the reset settings (``L = 64``), in 64 runs of
2.5 ms with four channels each, peaks lay from 13 samples early to 14 late
(59,946 peaks, 88.8% within 2 samples) and none was skipped. Every first body
after a lock started at its lock peak's place (138 bodies), so between 13
early and 14 late. The next seven bodies after a lock, while its first
peaks still weigh in the sum, started from 3 samples early to 6 late (966
bodies). The steady bodies, from the eighth after a lock on, started from 4
samples early to 4 late (30,880 bodies; 98.6% within 2 samples and 99.9%
within 3). The measurement is run 22.

Prefix strip and pairs (``cp_strip``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A symbol start while LOCKED and while no stop is pending begins a symbol with
its prefix count. The wrap that counts the fourth miss begins no symbol. After
``L`` samples its body begins, and ``cp_strip`` passes the next 1,024 samples
as 512 pairs. The flywheel can shorten a period by a sample or two, so a start
mark may come while the previous body still runs. The prefix count then runs
beside the end of that body and neither symbol is lost. Only a body that is
still running when the next prefix count ends makes that next symbol lost.
Every symbol written is whole unless a stop cuts it (see `Stop and restart`_).
A loss of lock during a symbol does not stop it.

Pair FIFO (``pair_fifo``)
~~~~~~~~~~~~~~~~~~~~~~~~~

Eight entries of 65 bits (pair and first flag), written on ``clk_smp`` and read
on ``clk_core``, with Gray-coded pointers each crossed by a two-stage
synchronizer. The read side presents ``pair_valid``, ``pair_data`` and
``pair_first`` from registers and pops on ``pair_valid && pair_ready``. The top
holds ``pair_ready`` high whenever the channel's core domain is out of reset,
and reads one pair a cycle against one written every two sample cycles, so the
FIFO never fills. An assertion checks that no write meets a full FIFO.

Channel control (``chan_control``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``stop_req`` (clk_core) crosses into ``clk_smp`` by a two-stage synchronizer.
Once it is seen, ``cp_strip`` begins no new symbol. A symbol in progress,
from its start mark on, is finished if the channel is locked and cut at once if
it is not. The lock is judged at the ``clk_smp`` edge where the stop is seen,
so a lock lost later in that symbol does not cut it. When no symbol is in
progress, ``writes_ended`` is set, and it returns to ``clk_core`` as
``stop_done``. In functional mode the top never withdraws ``stop_req`` before
it has reset the channel. In test mode the stop resets nothing, and the top
holds ``stop_req`` for as long as the channel is stopped. ``locked`` crosses to
``clk_core`` by a two-stage synchronizer.

Settings and the register ring
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each node of the ring (``ring_node`` at the top and ``chan_ring_node`` in each
partition) registers every word that it receives and passes it on one
``clk_cfg`` cycle later. The frame format and register map are in the
interface specification.

The prefix length has two copies in every node. The written value is what
software last wrote. The active value follows the written value only while
``all_stopped`` is high, which the top asserts while every channel is stopped,
so that every node and the shared symbol counter change ``L`` together and
never while a channel runs. A stop that completes while a restart is already
asked for leaves every channel stopped for a single ``clk_core`` cycle, so the
top takes ``all_stopped`` into ``clk_cfg`` once, by one two-stage synchronizer,
and that ``clk_cfg`` level drives every partition's ``all_stopped`` pin and the
top's node. Each node delays it by the same two stages, so every node and the
symbol counter see it high in the same ``clk_cfg`` cycles or not at all.

A channel's settings (active ``L``, ``thr``, ``xthr``, ``kp``, ``ki``) cross
into ``clk_smp`` as one bundle by a four-phase request and acknowledge. The
ring node raises the request whenever the sample side has not loaded the
current bundle, holds the bundle stable while the request is high, and drops
it on the acknowledge. The sample side loads the bundle whenever it sees the
request, then acknowledges. A reset of the sample domain clears its loaded
flag, so the bundle is loaded again after every channel reset release without
software. Sample counting (``n = 0``) starts at the first accepted sample after
the first load. A bundle offered before the reset may be loaded first, and the
bundle with the active ``L`` follows within a few ``clk_cfg`` cycles, long
before sample 1024, so the fill rule and the detectors always use the active
``L``.

Top level
---------

Channel power (``channel_power``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each channel has a state machine on ``clk_core`` that runs the
``pm_req``/``pm_ack`` handshake, drives ``stop_req``, the channel's two resets
and the run request of its root clock gate, and owns the channel's running
bit. After chip reset every channel is stopped, with its gate closed, its
resets asserted and ``pm_ack`` low. During chip reset every root gate is
open (see ``gate_control``), so each partition's sample domain sees clock
edges while its reset is held.

Stop and restart
~~~~~~~~~~~~~~~~

Stop, when ``pm_req[N]`` falls:

1. ``stop_req`` rises. The partition begins no new symbol once it sees the
   stop, so every first pair that still reaches the aligner belongs to a
   symbol begun before, and the aligner assigns it to the bond as usual.
2. The partition finishes or cuts its symbol and returns ``stop_done``.
3. When ``stop_done`` is high and ``pair_valid`` has been low for 4 cycles,
   the aligner discards any incomplete symbol of the channel, both channel
   resets assert, and the run request falls.
4. When the gate reports closed, ``pm_ack[N]`` falls.

Restart, when ``pm_req[N]`` rises:

1. The run request rises. ``gate_control`` opens the gate and reports it open.
2. ``rst_core_n`` releases, and 4 cycles later ``rst_smp_n`` releases.
   ``pm_ack[N]`` rises with that second release.
3. The partition reloads its settings and acquires timing from the prefix
   alone. Its first whole symbol joins the bond at the nearest boundary.

``pm_ack`` always finishes the transition that it has begun. A request that
changes while a stop or restart is under way is served once that transition
ends, so a withdrawn request gives a complete stop and a complete restart. A
chip reset during a stop or a restart leaves every channel stopped, and after
the release each channel follows its ``pm_req`` as from any stop. A restart
asked for at the release takes about 12 core cycles. The release reaches the
core domain at the second ``clk_core`` edge and the gate domain at the second
``clk_smpN`` edge. The run request then crosses two ``clk_smpN`` stages and
the open report two ``clk_core`` stages, and the two resets' releases are four
cycles apart. The interface specification bounds it at 20 core cycles.
Channels are handled independently, so two channels may stop in the same
cycle.

Every reset asserts asynchronously and releases through one synchronizer per
domain. A domain's outputs take their reset values as soon as its reset
asserts, whether its clock runs or not, and keep them until the first edge
after the release. The interface specification lists these values. In the
partition, ``rst_smp_n`` is asynchronous and releases through
the partition's ``reset_sync`` on ``clk_smp``. ``rst_core_n`` comes from a
``clk_core`` register, so it releases synchronously already. In ``shift``
(``test_mode`` high), ``channel_power``'s reset outputs and every
``reset_sync`` select ``rst_n`` (the partition's selects ``rst_smp_n``, which
then carries ``rst_n``), and every root clock gate is open.

Clock gate control (``gate_control``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the raw ``clk_smpN``, in the gateN reset domain, a two-stage synchronizer
takes the run request. The enable of the channel's root ``clock_gate`` is
that synchronized request, or the gateN reset while it is asserted, so the
gate stays open through every chip reset and closes two ``clk_smpN`` edges
after the release. Only the synchronized request returns to ``clk_core``,
through a two-stage synchronizer, as the gate's open or closed report.

At the partition's ``clk_smp`` pin this gives four rules, which hold for each
channel:

- While ``rst_n`` is low or ``test_mode`` is high, every rising edge of
  ``clk_smpN`` reaches the partition, from the first falling edge after the
  gate was opened so (the gate's latch takes a new enable while the clock is
  low).
- A stopped channel's partition sees no rising edge: from ``pm_ack[N]``
  falling at the end of a stop with ``pm_req[N]`` low, and from the gate's
  closing two ``clk_smpN`` edges after a chip reset release with ``pm_req[N]``
  low, until ``pm_req[N]`` rises.
- A restart releases the sample reset on a running clock: the partition sees
  at least four rising edges between the start of the restart (the end of the
  stop, the request or the chip reset release, whichever is last) and
  ``pm_ack[N]`` rising. The gate opens one edge after the synchronized run
  request rises, and ``pm_ack[N]`` rises no sooner than the open report's two
  ``clk_core`` stages and the four cycles between the two resets' releases,
  about six sample periods later.
- A running channel's partition sees every rising edge of ``clk_smpN``, from
  ``pm_ack[N]`` rising until ``pm_req[N]`` falls.

The gate is opened in reset because simulators clear an asynchronous reset
on its edge alone. A stopped channel whose reset was already low at the start
of a simulation would otherwise keep an unknown state, where the silicon is
cleared by the level. Assertions in the partition also start only once their
domain has been seen in reset at a clock edge, since from an unknown start a
sample domain can tick before the chip reset has reached it.

Shared symbol counter (``symbol_counter``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bond's symbol boundary is kept in core cycles with 7 fraction bits. A
symbol lasts ``(1024 + L) * 125 / 128`` core cycles (1062.5 at L = 64), which
is exact in that format. The accumulator ``acc`` adds 128 each cycle. When it
reaches ``(1024 + L) * 125`` it wraps, a boundary is marked and the 8-bit bond
index counts up.

At each boundary with channels in the bond, the loop steers the accumulator by
the mean change of the in-bond channels' offsets since each joined:
``corr = (sum of (offset_c - ref_c)) * recip(count) >>> (8 + steer)`` cycles,
with ``recip`` = 256, 128, 85, 64 for one to four channels and the 4-bit setting
``steer`` (reset 4). The correction applied at a boundary takes the in-bond
channels and their offsets as they stood four core cycles before the cycle in
which that boundary is marked. A positive ``corr`` (channels late) delays the
next boundary. Because each channel is measured against its own reference, a
channel joins with zero error and a channel that leaves takes its own error with
it. The mean then changes only by its weight, never by the channels' absolute
offsets, so the spread of the bond no longer steers the boundary.

While no channel is in the bond, the first symbol of a locked channel places
the boundary: its back-dated arrival becomes a boundary, the bond index counts
up, and the channel joins with offset and reference 0. Four aligned, locked
channels therefore always bond, whatever the counter's phase was.

The counter keeps running while the bond is empty, so a free-running boundary
can fall inside the back-dating, on or after the placed boundary's edge and up
to the placement. That boundary's index comes before the placed one and its
readout is always empty. Its readout is moved to the cycle before the placed
boundary's readout, so that it never holds up the first readout of the bond.
A wrap due in the very cycle of the placement is not marked and takes no
index.

Offset tracking and the aligner (``offset_tracker``, ``aligner``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The arrival of a first pair at the aligner is back-dated by the fixed latency
of 11 core cycles from the sample port. Its phase ``ph`` against the last
boundary gives the nearest boundary and the offset: the last one with offset
``ph`` if ``ph`` is at most half the current period, else the next one with
offset ``ph`` minus the current period. The current period is
``P + corr / 128`` core cycles, with the ``corr`` applied at the last boundary
(see `Readout start`_). The window is ``W = L + 186`` core cycles either side
(2.5 us at L = 64).

A channel outside the bond joins with its next first pair whose offset is
within the window, at the index of the nearest boundary, and records that
offset as its reference. A channel in the bond gives each later symbol the
next index. If that symbol's nearest boundary is not the expected one, or its
offset is outside the window, the symbol is dropped and the channel leaves the
bond, to rejoin as after a restart.

Each symbol is written into slot ``index mod 2`` of the channel's even and odd
banks, at address ``{slot, pair number}``, the earlier sample into the even
bank. A slot is pending from its symbol's last write until its readout ends. A
symbol whose slot is pending is dropped, masked for its index and counted in
the channel's drop counter. A new first pair before the 512th pair discards
the incomplete symbol.

Readout (``readout``)
~~~~~~~~~~~~~~~~~~~~~

The readout of index ``k`` starts ``D = W + 1032`` core cycles after boundary
``k`` (1282 at L = 64), or when readout ``k - 1`` ends if that is later. Its
mask holds the channels whose slot ``k mod 2`` has a complete symbol of index
``k``. A symbol that is not complete when its readout starts is not read out.
A readout with an empty mask sends nothing and takes one cycle, and a slot that
holds an older index at that time is freed. Otherwise the readout sends 512
beats, one pair of every channel a beat, with ``out_mask`` and
``out_symbol = k`` held for the symbol. The 64 bits of a masked channel are
zero.

The output registers are a valid/ready stage. The live ``out_ready`` selects
hold or load and drives ``out_valid``'s clear. The bank reads are issued
against a registered copy of ``out_ready``, and a skid buffer of four beats
beside each bank pair holds the beats in flight. With ``out_ready`` high, a
readout takes exactly 512 cycles.

Readout start
~~~~~~~~~~~~~

Every readout, the first of a bond included, starts at a core clock edge that
follows from the sample ports. We count in ``clk_core`` rising edges.

- Placed boundary. Let ``t1`` be the ``clk_smp`` edge at which the port takes
  the later sample of the placing symbol's first pair. The pair is written to
  the FIFO two sample edges later. The first ``clk_core`` edge after that
  write captures the write pointer (call it ``c``), and the pair reaches the
  aligner's corridor register at ``c + 3``. The boundary is back-dated by 11
  from there, so it lies on the edge ``c - 8``. When the write and a core edge
  nearly coincide, the synchronizer can resolve one edge late, which is the
  only uncertainty: one cycle.
- Later boundaries. Boundary ``k + 1`` lies ``P + corr / 128`` core cycles after
  boundary ``k``, where ``P = (1024 + L) * 125 / 128`` and ``corr`` is the
  steering correction applied at boundary ``k`` (zero when boundary ``k`` was
  placed). Boundaries fall on a grid of 1/128 cycle.
- Start. Readout ``k`` starts at ``S(k)``, the later of two edges: the first edge
  at or after boundary ``k``, plus ``D`` cycles, and the edge that takes the last
  beat of readout ``k - 1`` (the start of ``k - 1`` plus one cycle if that
  readout was empty). The one exception is the empty readout of a free-running
  boundary inside a placement's back-dating, which is moved to the cycle before
  the placed readout (see `Shared symbol counter (symbol_counter)`_).
- Output. ``out_valid`` rises at ``S(k) + 5``, after the bank read, the
  macro's read, the capture, the skid and the output register.

Boundaries wait for their readouts in a queue of three start times and a front
register. A boundary that finds the queue full moves the queue's oldest entry
to the front register, where it keeps its time, so every readout still starts
at ``S(k)``. At most four boundaries fall within one delay ``D``: a boundary
placed in an empty bond keeps its channel in the bond for nearly a period,
because that channel is locked when it writes its first pair and finishes the
symbol, so two placements lie nearly ``P`` apart, and a free-running boundary
comes ``P`` after the one before it. Since ``D`` is less than ``2P`` at every
``L``, a window of ``D`` holds at most two free-running boundaries and two
placements, the order being free-running, placed, free-running, placed.

With steady sample clocks the steering only follows the rounding of the
arrivals to the core clock. A deviation then stays under two cycles, and with
``steer = 4`` the correction stays under 256/16 = 16, an eighth of a cycle a
boundary. If a channel's timing steps while it stays in the bond, offset and
reference each lie within the window, so a correction stays under ``W/8``
cycles.

Sizes
-----

Latency from a sample port to the bank write of a first pair is at most 12
core cycles: 4 sample cycles to the FIFO write including the wait for the
pair's second sample, 3 for the Gray pointer synchronizer, 4 for the read
side, the corridor register, the aligner and the bank write, and 1 spare. The
aligner back-dates by 11.

Double buffering: symbol ``k`` is read between its readout start and the first
write of symbol ``k + 2``. With the window ``W`` either side, the earliest
write of ``k + 2`` comes ``2P - W`` after boundary ``k``, and the readout of
``k`` ends by ``W + 1032 + 512``. The slack is ``2P - 2W - 1544`` core cycles:
81 at L = 64 and 72 at L = 256. An ``out_ready`` held low for longer than that
can drop the earliest channel's symbol ``k + 2``.

The window: two symbol periods must hold 2W, 10 us of writing, 5.12 us of
readout and a margin. At L = 64 that bounds W at 3 us, and we take 2.5 us.
Longer prefixes widen it by one cycle a sample.

Restart to rejoin: a restarted channel is read out again at most four
bonded symbols after its request, counted from the last boundary before the
request to the index of its first readout. When the channel's first symbol
places the boundary of an empty bond, the index step of that placement is not
counted. A bonded symbol lasts ``NSYM * 125 / 128`` core cycles, exactly one
symbol of samples, so the steps can be counted in the channel's samples:

- Reset release. The gate opens, both resets release and the settings load.
  The channel counts its sample 0 about ``r = 14`` samples after the request.
- Delay-line fill. The detectors arm at sample ``NSYM``, one symbol later.
- Acquisition. The channel's first peak ends the symbol in which it armed. A
  channel that arms on the falling slope of a peak, within about
  ``s = L (1 - thr/16)`` samples after it, lets that peak pass.
- Lock. The peak is applied 80 samples after it. The start that followed the
  peak has passed, so the first symbol written is the one after.
- Boundary wait. That symbol joins at the index of its own boundary.

Let the channel's bodies start ``d`` samples after their boundaries
(``|d| <= W``), and let it arm at phase ``p`` of symbol ``j``, whose boundary
is ``b(j)``. Its prefix started at ``b(j) + d - L``, so the request came at
``b(j-1) + d - L + p - r``. Wherever it arms in symbol ``j``, on the slope or
past it, the channel first writes symbol ``j + 2``. The request then lies
after ``b(j-1)`` when ``p >= L + r - d``, which gives 3 bonded symbols, and
otherwise between ``b(j-2)`` and ``b(j-1)``, which gives 4. The request can
never lie before ``b(j-2)``, because ``NSYM - L`` exceeds ``r + W``.

The worst case is therefore 4, exactly the limit. It is reached when the
request falls less than ``L + r - d`` samples before a boundary, so that the
channel arms inside a prefix or on the slope that follows it. For a channel
level with the boundary that band is 78 samples wide at L = 64 and 270 at
L = 256.

The tap count ``PREAMBLE_TAPS`` is set after the first synthesis, within 32 to
128, to bring the partition nearest 16,000 cells. The runs record gives the
counts.

Detection threshold
~~~~~~~~~~~~~~~~~~~

On random data the products ``p(n)`` carry uniformly distributed phases. With
the metric normalised by ``|x|^2`` and ``E * L / 64 = L |x|^2``, each of
``Pr`` and ``Pi`` is close to normal with variance ``L / 2``, and ``above``
holds when ``|Pr| + |Pi| >= thr * L / 16``. The chance of that in one sample
follows from two normal variables. A crossing lasts about 3 samples, so the
rate of false crossings is roughly a third of that chance. Every crossing
gives a false peak unless it falls within the holdoff of the one before.

====  =====================  ======================  ========================
thr   chance a sample, L=64  false peaks measured,   chance a sample, L=128
                             L=64
====  =====================  ======================  ========================
8     1.3e-4                 1 in 56,000             3.1e-8
9     1.4e-5                 1 in 421,000            3.9e-10
10    1.1e-6                 2 in 8,000,000          3.1e-12
11    7.6e-8                 none in 8,000,000       1.5e-14
12    3.9e-9                 none in 8,000,000       4.3e-17
====  =====================  ======================  ========================

The measured column comes from the metric and the peak detector modelled on
8,000,000 samples of the bench's random data (constant envelope, random
phase), by ``scripts/false_detection.py 64 8e6 1 8,9,10,11,12``. At 8 that
gives 9.0e-5 a sample above the threshold and a crossing every 33,500 samples,
which matches the false locks that the bench saw at that value, one in 20,000
to 40,000 samples. At L = 256 every value is far below
1e-14.

We take 12 as the reset value. At L = 64 it gives about one false crossing in
8e8 samples of one channel, none in the workload, and the prefix apex of a
clean symbol (at least ``L``) still clears ``0.75 L``. A false peak while
locked is outside the +-16 samples of the loop 97% of the time, so it only
matters during acquisition, where it costs at most four symbols of false lock.
Signals with a lower SNR at the apex need a lower ``thr``, written before
traffic, at the cost of the false rate above.

Lock-loss count (ECO 1, release 1.2)
------------------------------------

Release 1.2 adds a count of lock losses to each channel, read at channel
address 0x07, and changes the channel ``id`` to 0x5C02. It is made as a
functional ECO on release 1.1. The released RTL stays as it is, and the change
is a patch applied to copies of it. No port, no other register and no ring
latency changes.

Loss mark (``loss_mark``)
~~~~~~~~~~~~~~~~~~~~~~~~~

A new module on ``clk_smp``, on the partition's sample reset, keeps the
previous value of the flywheel's ``locked`` in a register. A fall of
``locked`` is a loss, so the mark comes from registers only. The flywheel's
next state would give it one cycle earlier, but its cone holds the whole phase
update with its drift correction and terminal compare. The ECO would copy that
cone and load the one-cycle phase path for a cycle that nothing needs.
``locked`` is a register, and one more load on its net is all that the
flywheel sees.

The mark is registered once more before it sets the request. A reset asserts
asynchronously, and where it reaches ``locked`` before its copy, a clock edge
in between marks a loss. By the next edge the reset has reached the mark's
register too, since the reset tree's spread is held within one period by the
recovery and removal targets, so no request follows. At the release every
register leaves reset in the same cycle with ``locked`` and its copy low, so a
reset never marks a loss.

A loss needs a lock and then four missed symbol starts, so two losses are
about four symbols (40 us at L = 64) apart at the least.

Loss handshake
~~~~~~~~~~~~~~

The loss crosses into ``clk_cfg`` by a four-phase level handshake. The
request rises on a loss while the synchronized acknowledge is low, and falls
when the synchronized acknowledge is high. The ring node's synchronized
request is the acknowledge, and it returns through a two-stage synchronizer
on ``clk_smp``. The handshake takes about four ``clk_cfg`` and four
``clk_smp`` cycles. A loss that comes while it is busy is dropped, which the
spacing of losses rules out in operation.

A toggle would carry a loss with one change, but every stop resets the sample
domain and returns the toggle to 0. A toggle left at 1 would then read as a
loss. A reset can only lower the four-phase request, and only the rising edge
of the synchronized request is counted, so a reset is never counted. A
request that a reset lowers before it has passed the synchronizer may be
missed, which costs at most one loss at a reset.

Counter (``chan_ring_node``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 16-bit ``losses`` sits in the channel's ring node on ``clk_cfg``, under
the ring reset, which a stop does not assert. The count therefore survives
stops and restarts, and its read needs no crossing. It counts each rising
edge of the synchronized request and saturates at 0xFFFF. A write to 0x07
clears it, and when a loss meets that write the clear comes first, so the
count reads 1.

The read adds ``losses`` at address 0x07, which read 0 before, and the new
``id``, which differs from 0x5C01 in its two low bits. Both are added in
front of the 16 ``ring_out_data`` registers as terms that flip the released
next state: ``losses`` on a read of 0x07 and bits 0 and 1 on a read of 0x00.
The released read logic ahead of the registers stays as it is, so the ECO
removes no cell.

The ECO adds 24 flops.

=========  =====  =========================================================
domain     flops  registers
=========  =====  =========================================================
clk_smp    5      ``locked`` copy, mark, request, acknowledge synchronizer (2)
clk_cfg    19     request synchronizer (2), previous synchronized request,
                  ``losses`` (16)
=========  =====  =========================================================

Physical ECO
~~~~~~~~~~~~

The ECO is made on the released partition's routed layout. The new
registers' fan-in cones are copied in from the synthesis of the patched RTL,
which is also the reference for equivalence, and the read terms from a
synthesis of their own. Every released cell is locked in place, and the
ports, pins, outline and clock tree are kept. The new flops join the scan
chains of their domain and take their clock from free pins of the leaf nets
near them, or from new leaf buffers at the same depth. Only the nets whose
pins changed are routed again, and the partition's views are written again.
The limits allow at most 600 added cells and no moved one. The top's own
layout is unchanged, with no cell added, removed or moved, and it takes the
partition's new views.

Repairs (ECO 2, release 1.5)
----------------------------

Release 1.5 changes six units of release 1.2: ``aligner``, ``peak_detect``,
``readout``, ``channel_power``, ``chan_control`` and the top's own logic in
``ditchling_sync``, which now holds the one ``all_stopped`` synchronizer. The
sections above state their behaviour. It is made as a functional ECO on
release 1.2's layouts, and the RTL change is a patch applied to copies of
release 1.2's sources. No port, register address or identification value
changes.

Physical ECO 2
~~~~~~~~~~~~~~

The ECO is made on release 1.2's routed layouts of both levels. Each level's
new logic is a small patch module, synthesized alone, whose ports a binding
ties to the released layout: inputs to released registers, ports and the
released next state of a register, outputs to the next state of a released
register or to a view. A view takes over the loads of a released signal that
its name patterns select, so the released logic computes the mended function
from the patch's value. Released cells whose outputs lose every load are
removed. Every other released cell is locked in place, and the ports, pins,
outline and clock tree are kept, with the new registers as new sinks. The
patched design's synthesis is the reference for equivalence.

- Partition. The peak detector's hold is a new register that resets high,
  in place of the released one, and its value takes over the released
  register's loads. The lock judged at a stop is a new register, and the
  strip and the cut take ``stopping ? lock_at_stop : locked`` for the lock.
  ``begin_symbol`` needs the lock only while no stop is seen, so it is
  unchanged.
- Top. The queue's next state, with the front register, is new logic, and
  the released logic that computed it goes. The released due logic stays and
  takes, as views, the front's time for ``start_time[0]``, a count of 3 while
  the front is valid, and ``boundary`` only while the front is valid, which
  gives exactly the mended due event. The aligners' stop terms take a tie
  cell, the sequencers' ``stop_req`` next state passes through a test-mode
  term, and the new synchronizer's level takes over the partitions' pins and
  the top node's input.
- The patch's nets are sized and buffered against slew, load and setup and
  hold misses with every released cell and net kept. Only the changed nets
  are routed again, and both levels' views are written again.

The limits allow at most 600 added cells at each level and no moved one.
The partition's ``all_stopped`` pin is now timed as a ``clk_cfg`` input.
