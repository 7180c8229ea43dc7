Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second reading of the
plan added cases B1 to B4. Each finding below changed the plan or the
specification. The last column names the test or run that shows the case;
where that test has not yet run on the current design, the runs table says
so.

First review
------------

====  =========================  ========  ==============================================  ============================================
id    failing case               severity  fix                                             covered by
====  =========================  ========  ==============================================  ============================================
R1    ``out_ready`` 1, 0, 1 on   high      The live ``out_ready`` holds the output         Bench run with random back-pressure and
      three edges loses one                registers and clears ``out_valid``; a            single-cycle drops, each beat checked once
      beat and repeats another             registered copy stalls the bank reads behind     and in order
      when ready is registered             a four-beat skid buffer
R2    A restart just after a     high      Fill counter restarted by every sample-domain   Bench run restarting a channel right after
      prefix leaves stale                  reset; product and subtracted term forced to    a prefix; four-state simulation after reset
      products in the history,             zero until the delay line and history hold
      so the sum keeps an                  new data; SRAM data muxed to zero
      offset and never locks
R3    In ``shift`` the channel   high      ``channel_power`` passes each channel reset     Scan shift simulation through every chain
      resets come from scan                through a ``test_mode`` multiplexer to          of both levels; recovery and removal report
      flops and clear the                  ``rst_n``; every ``reset_sync`` selects its     in ``shift``
      partition mid-shift                  input in test mode
R4    A stop never completes     medium    ``chan_control`` stops at once when the         Bench runs stopping during acquisition and
      on a channel that has                channel is not locked; the aligner discards     stopping a noise-only channel
      no timing                            the partial symbol
R5    A long ``out_ready`` low   medium    A pending flag per slot; a symbol for a         Bench run holding ``out_ready`` low past
      lets the earliest                    pending slot is dropped, masked and counted;    the slack, checking drop, mask, counter and
      channel overwrite the                the slack is derived in the specification       data
      slot being read
R6    The shared symbol          medium    Fractional accumulator steered by a slow        Bench run with a large sample-rate offset
      counter drifts away                  first-order loop on the in-bond channels
      from the channels' rate
R7    A stop moves the other     low       Each readout starts a fixed delay after its     Assertion in ``readout`` in every run
      channels' readout                    boundary and never before the previous one
                                           ends
R8    ``clk_core`` trunk on a    medium    East-west trunks on Metal5 with a               Insertion and skew script on the routed
      vertical layer                       double-width, double-spacing rule               design
R9    Synchronizer placement     low       Floorplan text follows the reset table          Floorplan check and the reset report
      differs between the
      floorplan and the table
R10   Latency budget had one     low       Budget recounted with one spare cycle           Assertions on every first pair
      spare cycle, not two
====  =========================  ========  ==============================================  ============================================

Second review
-------------

====  =========================  ========  ==============================================  ============================================
id    failing case               severity  fix                                             covered by
====  =========================  ========  ==============================================  ============================================
B1    Channels at +2.4 us and    high      The loop steers on the mean change of each      Bench bond run: stop channel 3 with the
      -2.4 us; stopping one                in-bond channel's offset since it joined, so    others at +-2.4 us
      moves the mean and                   joining or leaving does not step the error
      steers another out of
      the window
B2    With the bond empty, the   high      While the bond is empty, the first locked       Bench bond run: aligned channels locking
      boundary may sit 5 us                channel's back-dated arrival places the         4 us from an arbitrary counter phase
      from every channel, so               boundary
      no channel ever joins
B3    A channel restarted while  high      Each node keeps a written and an active L;      Bench bond run: L = 128 written while all
      a new L is pending loads             the active value follows only while every       run, one channel restarted alone
      it and never rejoins                 channel is stopped
B4    ``clk_cfg`` from the west  medium    The ``clk_cfg`` pin moves to the north centre   Insertion and skew script through the
      edge needs 3.7 to 4.2 ns             beside ``clk_core``, and its tree is an         hierarchy, after the clock tree is built
      to the far corridor,                 east-west spine from there
      over the top's 3.6 ns
====  =========================  ========  ==============================================  ============================================
