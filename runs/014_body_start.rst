Body start accuracy: a measurement on symbols of random phase (runs 22 and 23)
==============================================================================

The specification (Timing flywheel) gave a bound of 8 samples early to 3 late
for every body once the flywheel is locked at the reset settings on a steady
transmitter, and the README gave -1 to +3 measured. That measurement was the
sign-off bench's: its symbols negate eight samples either side of each prefix
match, so the metric falls steeply either side of its apex and the peaks stay
near it. On symbols of random phase the metric has no such clean apex, and the
detector and loop that the specification names give bodies outside that bound
with no fault in the RTL. Run 22 measures what the design holds instead, and
the specification now states the first body after a lock by derivation and
the later bodies by this measurement. No RTL, layout or sign-off input of the
design changed.

What was run
------------

``make check-body-start check-body-start-case`` at commit 449994a, on ECO 2's
RTL (release 1.5), with ``BODY_START_RTL`` set as ``make checks-eco2`` sets
it. The bench (``tests/body_start/body_start_tb.sv``) drives the top's ports:
every clock at its nominal rate, ``out_ready`` high, every setting at its
reset value (L = 64), and each front end sending back-to-back symbols of a
64-sample prefix and a 1,024-sample body of random phase and amplitude 8000,
with no noise and no preamble, from a random place within a symbol. All four
channels start together and run for 2.5 ms. It places each read-out body by
the stream sample where its channel wrote it, and each peak against the
nearest transmitted symbol's last sample, and counts each body by its place
after its lock: the first, the next seven (settling) and the rest (steady).
Sixty-four seeds, three runs at a time, took 3 minutes with the case. The
summary (histogram lines wrapped here)::

   runs: 64 (seeds 1 to 64), 14848 bonded symbols read out
   peaks: 59946, from -13 to 14 samples against the symbol's last sample, 88.8% within 2
     histogram -13:1 -11:3 -10:6 -9:12 -8:30 -7:69 -6:158 -5:351 -4:791 -3:1887 -2:5118
               -1:14418 0:14356 1:13998 2:5352 3:1928 4:809 5:375 6:161 7:68 8:27 9:12
               10:5 11:3 12:4 13:2 14:2
   peaks skipped by a locked flywheel: 0
   first bodies after a lock: 138, from -3 to 8 samples, each where its lock's peak lies
     histogram -3:7 -2:8 -1:38 0:31 1:36 2:8 3:7 4:2 8:1
   settling bodies (1 to 7 after a lock): 966, from -3 to 6 samples, 98.14% within 2, 99.90% within 3
     histogram -3:3 -2:34 -1:210 0:408 1:252 2:44 3:14 6:1
   steady bodies (8 and later after a lock): 30880, from -4 to 4 samples, 98.59% within 2, 99.91% within 3
     histogram -4:15 -3:197 -2:1555 -1:7199 0:12820 1:7264 2:1608 3:208 4:14
   later bodies, both together: 31846, from -4 to 6 samples, 98.58% within 2, 99.91% within 3
   ok body start: 64 runs, later bodies from -4 to 6 samples, steady ones from -4 to 4

No channel lost its lock, and no locked flywheel skipped a peak. Each first
body after a lock started exactly at the place of the peak that locked its
flywheel, which the bench checks in every run: that is the derivation in the
specification, seen on the RTL. Only 138 of the 256 first bodies were read
out; the others were dropped as their channels joined the bond. The first
bodies' range is therefore the peaks' (13 early to 14 late), not that of the
138 read out. The settling body 6 samples late (seed 5) is the one after a
first body 8 samples late: the lock's peak still weighs three quarters
there.

Where the former bound breaks
-----------------------------

``make check-body-start-case`` runs seed 5 alone with the former bound (8
early to 3 late for every body) and passes only when that run fails::

   ok    former bound of 8 early to 3 late broken: channel 1's first body after a lock (body 0 after its lock) starts 8 samples after the body

Of the 64 runs, 3 have a first body more than 3 samples late, 1 a settling
body and 8 a steady body (4 samples late, 14 bodies in all). The sign-off
bench, on its own symbols, still holds every body to 8 early and 3 late; its
comment now says that this is tighter than the specification.

What follows from the loop
--------------------------

With the flywheel's lateness ``y``, each peak moves ``y`` by a quarter of the
difference between the peak's place and ``y`` rounded up, and the drift by
``2^-14`` of it a sample. A model of that loop alone (each peak's response
followed over 400 symbols) gives the weights that the specification quotes:
0.25 at once and 0.32 by the next peak, then 0.28, 0.24, 0.19, 0.14, 0.09,
0.05, 0.02, then slightly negative, with magnitudes summing to 1.785 at most,
the lock peak's included. Hence the derived bound of ``1.79 (S + 1)`` early
and ``1.79 (S + 1) + 1`` late for a lock whose peaks lie within ``S`` samples
of their symbols' ends, with one applied peak in every symbol and no preamble,
as the model assumes; the specification says what a preamble or a symbol
without a peak does instead. With the measured ``S`` of 14 that is about 27
samples either way, far wider than the bodies measured, since the peaks'
places do not line up from symbol to symbol.

Run 23
------

``make signoff`` in a fresh clone of 23fc6c2, the measurement's commits
included, with a copy of the locked limits beside it, took 163 minutes. It
rebuilt release 1.1, ECO 1 and ECO 2 and ended::

   SIGNOFF PASS sync_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN ditchling_sync (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS sync_channel_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN ditchling_sync_eco1 (not signed off): 31 passed; open: mutants; not applicable: rebuilt, faults
   SIGNOFF PASS sync_channel_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ditchling_sync_eco2: 32 passed; not applicable: rebuilt, faults
   all checks passed
   all checks passed
   all checks passed
   == body-start
   ok body start: 64 runs, later bodies from -4 to 6 samples, steady ones from -4 to 4
   ok    former bound of 8 early to 3 late broken: channel 1's first body after a lock (body 0 after its lock) starts 8 samples after the body

The lock item passed on all six configurations, and so did the record item
(17 of 17). Every sign-off figure is run 20's: setup and hold slack of
+1.305 / +0.056 ns on the partitions, +0.690 / +0.119 ns on the tops of
release 1.1 and ECO 1 and +0.629 / +0.122 ns on ECO 2's. The body start
report is run 22's, line for line. ``make checks-eco2`` gave again the flat
timing of +0.660 / +0.050 ns (func), skew of 0.502 ns on ``clk_core`` and
the five survivors' proofs, and::

   ok    sync_channel_eco2 VDD  0.068% of the supply, share 2.0%, 0.815 mV at clkbuf_leaf_21_clk_smp (406.06, 188.508)
   ok    ditchling_sync_eco2 VSS  0.106% of the supply, share 1.0%, 1.28 mV at clkbuf_leaf_63_clk_core_trunk_tap3_clock (5900.6, 986.277)
   ok    31 antenna rules in the report
   ok    no antenna marker

``make document-pictures RUN=23`` on run 23's layouts wrote the documents'
pictures byte for byte as committed, and the top's is run 19's:

.. image:: images/ditchling_sync_run19.png
   :width: 100%

The GDS files of the six configurations, for later comparison (MD5)::

   8bddee2712be16d0078d1bf59663e289  sync_channel
   8dc77a6c5d18026fb36b87c99f9ef0cc  ditchling_sync
   143e6ff530feec070cfb82bd4b242ab3  sync_channel_eco1
   78bf46f6ced8b3ac24ec554c6100c21e  ditchling_sync_eco1
   31d4fd8461132daa12df45bd46979d9a  sync_channel_eco2
   e0777ea52f2e4abe2a651732cdcd9b33  ditchling_sync_eco2

The two tool rows of the pending list were tried again here. The mutants
check still proves each survivor under a CPU limit of 20 s on the top, and
the five survivors' proof logs of both older tops are empty, as before::

   prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof96.blif; strash; miter proof.aig; ...; dsat -C 1000'

The sign-off's antenna item still reads the top's database, with the
partition as its abstract, and passed on every configuration; the strict
check stands in, as above. Both rows stay as they were.

A first try with ``make -j3 signoff`` stopped at once: ``No rule to make
target 'build/sync_channel_eco2/eco/eco_cells.tcl'``, since ECO 2's patch
needs ECO 1's netlist, which no rule names as a target. ``make signoff`` ran
one step at a time, as the README gives it. Commit 0561408 names ECO 1's
netlists and the top's released chains as products of the steps that write
them; from a fresh clone of it, ``make -j3 gds views-sync_channel
views-ditchling_sync pictures eco1 eco2`` took 4.7 minutes and built all 63
DEF, netlist, view and constraint files and all six GDS byte for byte as run
23 did. The sign-off itself was not run in parallel.

Not covered
-----------

Other prefix lengths, settings off their reset values, noise, clock offsets,
restarts, ``out_ready`` stalls and preambles were not measured, and the
symbols in which no peak was declared were not counted; the specification's
figures are stated for the reset settings at L = 64.
