Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second reading of the
plan added cases B1 to B4. Each finding below changed the plan or the
specification. The last column names the test or run that shows the case:
bench runs by their ``+test`` argument, and the project's own checks by their
``make`` target. The state of each is in the notes below the tables.

First review
------------

====  =========================  ========  ==============================================  ==========================
id    failing case               severity  fix                                             covered by
====  =========================  ========  ==============================================  ==========================
R1    ``out_ready`` 1, 0, 1 on   high      The live ``out_ready`` holds the output         ``backpressure``: random
      three edges loses one                registers and clears ``out_valid``; a           drops, every beat checked
      beat and repeats another             registered copy stalls the bank reads behind    once and in order
      when ready is registered             a four-beat skid buffer
R2    A restart just after a     high      Fill counter restarted by every sample-domain   ``rejoin``;
      prefix leaves stale                  reset; product and subtracted term forced to    ``check-reset-xcheck``
      products in the history,             zero until the delay line and history hold
      so the sum keeps an                  new data; SRAM data muxed to zero
      offset and never locks
R3    In ``shift`` the channel   high      ``channel_power`` passes each channel reset     ``check-scan-shift``;
      resets come from scan                through a ``test_mode`` multiplexer to          ``check-reset-report``
      flops and clear the                  ``rst_n``; every ``reset_sync`` selects its     in shift
      partition mid-shift                  input in test mode
R4    A stop never completes     medium    ``chan_control`` stops at once when the         ``unlocked``
      on a channel that has                channel is not locked; the aligner discards
      no timing                            the partial symbol
R5    A long ``out_ready`` low   medium    A pending flag per slot; a symbol for a         ``stall``: 420 and 700
      lets the earliest                    pending slot is dropped, masked and counted;    cycles low
      channel overwrite the                the slack is derived in the specification
      slot being read
R6    The shared symbol          medium    Fractional accumulator steered by a slow        ``rate``: sample clocks
      counter drifts away                  first-order loop on the in-bond channels        1% slow
      from the channels' rate
R7    A stop moves the other     low       Each readout starts a fixed delay after its     assertion in ``readout``;
      channels' readout                    boundary and never before the previous one      readout timing in every
                                           ends                                            run
R8    ``clk_core`` trunk on a    medium    East-west trunks on Metal5 with a               ``check-clock-report``
      vertical layer                       double-width, double-spacing rule
R9    Synchronizer placement     low       Floorplan text follows the reset table          ``check-floorplan``;
      differs between the                                                                  ``check-reset-report``
      floorplan and the table
R10   Latency budget had one     low       Budget recounted with one spare cycle           assertions in
      spare cycle, not two                                                                 ``cp_strip``,
                                                                                           ``pair_fifo`` and
                                                                                           ``aligner``
====  =========================  ========  ==============================================  ==========================

Second review
-------------

====  =========================  ========  ==============================================  ==========================
id    failing case               severity  fix                                             covered by
====  =========================  ========  ==============================================  ==========================
B1    Channels at +2.4 us and    high      The loop steers on the mean change of each      ``bond_spread``
      -2.4 us; stopping one                in-bond channel's offset since it joined, so
      moves the mean and                   joining or leaving does not step any
      steers another out of                channel's error
      the window
B2    With the bond empty, the   high      While the bond is empty, the first locked       ``bond_phase``: three
      boundary may sit 5 us                channel's back-dated arrival places the         arbitrary phases
      from every channel, so               boundary
      no channel ever joins
B3    A channel restarted while  high      Each node keeps a written and an active L;      ``pending_prefix``
      a new L is pending loads             the active value follows only while every
      it and never rejoins                 channel is stopped
B4    ``clk_cfg`` from the west  medium    The ``clk_cfg`` pin moves to the north centre   ``check-clock-report``
      edge needs 3.7 to 4.2 ns             beside ``clk_core``
      to the far corridor,
      over the top's 3.6 ns
====  =========================  ========  ==============================================  ==========================

Closure findings
----------------

A reading of the landed design against the specification, with the bench's
eased checks made exact, gave these cases. Each changed the RTL, the flow or
the specification.

====  =========================  ========  ==============================================  ==========================
id    failing case               severity  fix                                             covered by
====  =========================  ========  ==============================================  ==========================
C1    A free-running boundary    medium    A queued entry that is due at or after a        ``bond_phase``: one trial
      inside the back-dating               placed readout, always empty, moves to the      places on a free-running
      of the placing arrival               cycle before it                                 boundary; exact start
      delays the first                                                                     check in every run
      readout by up to 12
      cycles
C2    The detection threshold    medium    Reset value 12/16, with the false-detection     traffic runs at the reset
      at its reset value 8/16              rate at each setting in the specification       value
      locks on noise about
      once in 31,600 samples
C3    ``clk_core`` from the      medium    Trunks built by script before placement: root   ``check-clock-report``;
      tree builder reaches                 at the pins, spine, a tap at each corridor,     the placement comparison
      2.56 of 2.7 ns and                   the middle and the west column, taps and        of run 9
      moved to 3.04 ns with                macro pins padded on the global routes
      four gates
C4    Root gates anywhere in     low       The gate logic is held to a 120 um window       ``check-clock-report``
      the south strip leave                under the partition's sample clock pin, a
      the builder's balance of             buffer beside the gate drives the pin, and
      their flops 0.2 ns off               the rest of the strip stays closed to other
      once routed                          cells during global placement
====  =========================  ========  ==============================================  ==========================

Release 1.1 findings
--------------------

Reading the hand-off views back and placing the top a second time gave these
cases. The first two changed the flow; the third is a property of the timing
models and is stated in the integration notes.

====  =========================  ========  ==============================================  ==========================
id    failing case               severity  fix                                             covered by
====  =========================  ========  ==============================================  ==========================
C5    ``clk_cfg`` skew 0.55 of   low       The padding target takes in the partitions'     ``check-clock-report``;
      0.6 ns at a second                   register arrivals, read from the clock report   ``make second-placement``
      placement: the drops                 of the partition's views, and the partitions'
      and the west tap were                pins on the drops are padded like macro pins
      not padded against
      each other
C6    The delivered              low       ``make handoff`` ships the constraints that     ``check-views``
      constraints need the                 the timer writes from the routed level, with
      sign-off command's SDC               each budget's reference register named
      helper to be read
C7    The timing models read     low       None in the views; the integration notes give   ``check-views`` compares
      ``stop_req`` and                     the figure and ask for flat timing of any       them against the flat run
      ``all_stopped`` 0.7 ns               tighter bound on these ports                    plus that latency
      optimistic: their bound
      ignores clock latency
      and the arcs count it
====  =========================  ========  ==============================================  ==========================

ECO 1 findings
--------------

The plan of ECO 1 (release 1.2) was reviewed as the plan was, rows E1 to E8.
The changed specification was then read by a reviewer who had no part in it,
with only the requirements, rows E9 to E12.

====  =========================  ========  ==============================================  ==========================
id    failing case               severity  fix                                             covered by
====  =========================  ========  ==============================================  ==========================
E1    A loss mark from the       high      The mark from registers only: a flop of the     ECO stage: 143 cells added,
      flywheel's next state                previous ``locked``, and a loss is its fall     none moved; partition
      copies the phase-update                                                              setup slack on ``clk_smp``
      cone (300 to 400 cells)                                                              before and after (run 14)
      and loads the one-cycle
      phase path
E2    A toggle crossing counts   high      Four-phase level handshake; only the rising     ``unlocked``: losses read
      a stop: the reset                    edge of the synchronized request counts, and    before, during and after
      returns the toggle to 0              a reset can only lower it                       a stop and restart;
                                                                                           ``stall``: a stop whose
                                                                                           reset follows a loss by
                                                                                           80 ns counts it once
E3    No room for a thirteenth   medium    The loss tests go into existing runs, not the   sign-off ``design`` and
      bench run: sign-off                  workload                                        ``bench`` at both ECO
      allows twelve                                                                        levels
E4    Replacing the read path    medium    Additive terms in front of the 16               sign-off ``frozen``
      removes released cells               ``ring_out_data`` registers                     placement: no cell removed
                                                                                           or moved; utilization
                                                                                           53.7%
E5    No free clock leaf pins    low       New leaf buffers, copies of a nearby leaf on    sign-off ``clocks`` and
      for about 20 new                     the same parent, where no leaf with room lies   ``electrical``;
      ``clk_cfg`` flops                    near; listed under the frozen tree's            ``check-clock-report``
                                           exceptions
E6    No mutant margin at the    medium    Better tests for the released survivors first   sign-off ``mutants``: 27
      partition (26 of 30)                                                                 of 30 on release 1.1 and
                                                                                           on the ECO partition
E7    Incremental routing        medium    Only nets whose pins changed lose their         partition clock report
      reroutes clock nets and              wires; the partition's insertion is compared    before and after;
      moves the top's padding              before and after                                ``check-flat-timing`` on
                                                                                           the ECO build
E8    Released settings do not   low       ECO configurations with their own pending       ECO sign-off of both
      carry over to the ECO                rows, macro entry and patched proof harness     levels;
      levels                                                                               ``make checks-eco1``
E9    A reset whose assertion    medium    The mark is registered once more before it      reasoning; no simulation
      reaches ``locked`` before            sets the request, so a mark taken in the        with cell delays covers
      its copy marks a loss at             reset's spread is reset before the next edge    the window
      an edge in between, and
      the request's pulse can
      be counted
E10   The outcome of a clear     medium    The meeting is stated at the count's rise, and  ``backpressure``: clears
      meeting a loss was given             the clear at its data word's cycle; a read in   one cycle before, in and
      from the loss, which the             the rise's cycle returns the old count          after the rise read 1, 1
      synchronizer moves by a                                                              and 0
      cycle
E11   Saturation and a loss in   low       Saturation proved on the node; the dropped      ``check-eco1-saturation``
      a busy handshake cannot              loss is listed as unreachable                   (k-induction), which fails
      be reached from the                                                                  on a wrapping count
      ports
E12   A read in the first        low       The row is limited to functional mode           none needed
      cycle after the ring
      reset is not taken in
      test mode
====  =========================  ========  ==============================================  ==========================

Release 1.3 findings
--------------------

The sign-off's mutants check left a root gate whose enable is held at 1 alive
at releases 1.1 and 1.2. Read against the requirements (Clocks, and Channel
stop and restart) and the specification (Channel power, Stop and restart,
Clock gate control), it breaks a stated behaviour: a stopped channel's clock
stops at its root gate, and under this fault it runs on.

====  =========================  ========  ==============================================  ==========================
id    failing case               severity  fix                                             covered by
====  =========================  ========  ==============================================  ==========================
G1    A root gate enable held    medium    The specification states four rules at the      ``make check-root-gates``
      at 1 survives the bench:             partition's clock pin (open in reset and test   on the RTL and the routed
      a stopped channel's                  mode, no edge while stopped, four edges before  netlists;
      clock runs on, which no              a restart's ``pm_ack``, every edge while        ``make
      port shows                           running); a bench around the sign-off bench     check-root-gates-case``
                                           watches the pin in every run. The sign-off      fails the workload run on
                                           bench cannot hold it (see notes)                the held gate
====  =========================  ========  ==============================================  ==========================

Release 1.4 checks two outcomes of this kind that were stated and never
produced, and lists what remains below.

Release 1.4 findings
--------------------

The interface specification (Where requests meet) states two outcomes that no
bench run produced at release 1.3. A power manager and the block can disagree
about a channel's state exactly there, so we read them as gaps in the bench,
whatever the design does.

====  =========================  ========  ==============================================  ==========================
id    failing case               severity  fix                                             covered by
====  =========================  ========  ==============================================  ==========================
G2    A restart withdrawn        medium    The ``rejoin`` run withdraws a restart 1 to 7   the ``rejoin`` run on the
      before its ``pm_ack``                cycles after its request, in mid-traffic, and   RTL and every netlist;
      rises: no run produced               requires ``pm_ack`` to rise, to fall within 60  ``make
      it, so a sequencer that              cycles, the channel status to read 0 and the    check-handshake-cases``
      drops such a restart                 channel to stay out of the bond until its next  (``restart_dropped``)
      passed the bench                     restart, which rejoins within four symbols
G3    A chip reset during a      medium    The ``resets`` run asserts the chip reset in    the ``resets`` run on the
      stop or a restart: no                mid-traffic with one channel stopping and       RTL and every netlist;
      run produced it, so a                another restarting, and again with one          ``make
      sequencer that restarts              channel stopped. The channel asked to stop      check-handshake-cases``
      a channel after a chip               stays stopped while the others restart, then    (``restart_after_reset``,
      reset whatever                       rejoins within four symbols. ``pm_ack`` must    ``late_after_reset``;
      ``pm_req`` asks passed               rise within 20 cycles of a release with         after release 1.4
      the bench                            ``pm_req`` high (now stated), and every run     ``held_after_reset``,
                                           checks that ``pm_ack`` moves only to a level    which fails with this
                                           that ``pm_req`` has shown                       check's own messages:
                                                                                           ``pm_ack`` high with
                                                                                           ``pm_req`` low, and the
                                                                                           channel's status)
====  =========================  ========  ==============================================  ==========================

Stated behaviour of stop, restart and the root gates that no bench checks
(from a reading of Channel power, Stop and restart and Clock gate control
against the bench and the root gate check of release 1.4):

- The order inside a stop's third step (the aligner's discard, both channel
  resets asserting, the run request falling) and a restart's second step
  (``rst_core_n`` releasing four cycles before ``rst_smp_n``). These are
  internal signals. The benches see only their outcome: the symbols read out,
  the stop and restart bounds, and the root gate rules.
- That the gate closes exactly two ``clk_smpN`` edges after a chip reset
  release. The root gate check allows at most two edges there and requires
  none of them, since an edge that meets the release may fall on either side
  of it.
- That the gate's report to ``clk_core`` is the synchronized request alone.
  The report is internal, and only its effect on ``pm_ack`` is seen.
- A chip reset that meets a withdrawn request. No run produces it.

Notes
-----

- Every bench run named above passes on the current RTL. B1 holds in a
  narrower form than the case describes: after the bond has been placed by
  one channel, channels 4.8 us apart cannot all join around an edge channel,
  so the run forms the bond around channel 0 in the middle of the spread and
  then restarts channel 0 elsewhere, before it stops channel 3.
- R3: the scan shift simulation passes on both levels with no reset during
  shift. Sign-off keeps ``rst_n`` asynchronous in shift, so the reset report
  times it against the scan test protocol (``rst_n`` driven like a scan
  input, against each chain clock), and meets recovery and removal on all 14
  networks.
- R8: the trunks are on Metal5 with the double rule, and the route stage holds
  them to Metal5 and TopMetal1, so the drops run on TopMetal1. Since C3 the
  trunks are built by script, and ``clk_core`` insertion through the
  hierarchy is 2.12 ns against 2.7 ns, with 0.45 ns of skew (run 10).
- R10: the bound is asserted in parts (sample port to FIFO write, FIFO
  write to ``pair_valid``, corridor register to bank write), and every bench
  run also checks it end to end for the pair that places an empty bond's
  boundary, dated from the next readout: 7.9 to 8.9 cycles over 16 seeds.
- B4: with the pin at the north centre, ``clk_cfg`` insertion through the
  hierarchy is 1.87 ns against 4.6 ns (run 10).
- C1 to C4: every bench run passes on the RTL of run 10, and the flat clock
  report of run 10 meets every insertion and skew limit.
- E2: the bench does not see the request itself. A probe outside the bench
  saw the request rise 79.6 ns before the stop's sample reset in the
  ``stall`` case, so that case stops with the request high, but at other
  clock phases the acknowledge may come first. The outcome "not counted at
  all" is never produced by a bench run.
- E6: the partition's three survivors are reached by no legal stimulus.
  ``u_xcorr.score_armed`` without reset is read only while ``score_valid``,
  which leaves reset low, and follows ``term_armed`` from the first edge.
  ``u_strip.write_valid`` without reset loads 0 at every edge in reset, and
  the reset synchronizer gives two edges before release. Bit 0 of the FIFO's
  synchronized read pointer feeds only ``full``, which the FIFO never reaches
  in functional mode. The ECO partition's draw also holds ``loss_mark``'s
  ``!ack_smp`` stuck at 1, which matters only for a loss during the previous
  loss's handshake (E11).
- E9: the window is the spread of the reset's assertion over the sample
  domain's tree. No simulation with cell delays covers it, so the fix rests
  on the reasoning in the row.
- E11: the proof starts from any state, so it covers 0xFFFF without 65,535
  losses, and reads the node's clear decode, which the bench checks.
- G1: the sign-off's bench may see only the design's ports. A bench that
  names ``u_channelN.clk_smp`` fails the bench check's item "inside", and the
  mutants check simulates the top as one flattened module, where that name
  does not exist (both seen at release 1.3). The root gate check therefore
  wraps the sign-off bench unchanged, and the sign-off still counts the
  mutant as a survivor: the top's mutants stay at 25 of 30 (runs 15 and 16).
