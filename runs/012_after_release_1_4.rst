After release 1.4: a bad input for finding G3 on the full build (run 18)
========================================================================

Run 18 is ``make signoff`` in a fresh clone of commit c049a51, after release
1.4: the README as a short front page, the release notes, the link check of
the documents, and ``held_after_reset``, the fourth bad input of ``make
check-handshake-cases``. No design, constraint, flow script, limit or view
input changed since release 1.4 (commit 3dac938), so the run rebuilds
release 1.1 and ECO 1 as run 17 did. It shows the new bad input in ``make
checks`` and ``make checks-eco1`` on the full build, and tries the two
``tool:`` rows of the pending list again. ``signoff run --release`` was not
run: nothing that the release bars judge has changed.

Sign-off
--------

.. image:: images/ditchling_sync_run18.png
   :width: 100%

The top, routed (run 18); it is the same file as run 17's picture.

``make signoff`` took 83 minutes and ended::

   SIGNOFF PASS sync_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN ditchling_sync (not signed off): 29 passed; open: mutants; not applicable: lock, ...
   SIGNOFF PASS sync_channel_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF OPEN ditchling_sync_eco1 (not signed off): 30 passed; open: mutants; not applicable: lock, ...

   OPEN  mutants      1 of 2 items passed, 655 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved
           equivalent, 1 set aside)

The lock item was not applicable because the clone had no copy of the
locked limits beside it, where the item looks for them. With that copy
beside the same clone, ``signoff run --only lock`` passed on each of the
four configurations (own output folders), so every item of run 17 passed
again. Every figure that the sign-off reports equals run 17's: slack
+1.305 / +0.056 ns (partition) and +0.690 / +0.119 ns (top) at the worst
mode and corner, IR drop 0.068% and 0.107%, line and branch coverage 99.2%
and 97.0% (ECO partition) and 99.3% and 98.1% (ECO top), 25 of 30 mutants
caught on the top with the same five survivors, and the recorded figures
within 2% of ``runs/signoff.csv`` (item ``record``, 17 of 17 on each
configuration).

Project checks
--------------

``make checks`` and ``make checks-eco1`` passed every check (``all checks
passed`` for each, and the saturation proof of ECO 1 with its failure on a
wrapping count), with run 17's figures for utilization (53.23% and the
three 39.84 um channels), flat timing (func +0.665 / +0.050 ns), clock
insertion and skew, IR split (0.171% of the supply), the exit run and the
survivors' proofs. The new lines, the same on both builds::

   == handshake-cases
   ...
   ok    held_after_reset: 250503.5 ns: channel 2: pm_ack is high after a
         chip reset during a stop of channel 2 and a restart of channel 0
         with its pm_req low
   ok    held_after_reset: 250943.5 ns: ring: channel 2 status, stopped
         since a chip reset during a stop of channel 2 and a restart of
         channel 0 (node 3, address 00000006) reads 0003, expected 0000
   all checks passed

The ``tool:`` rows tried again
------------------------------

- Mutants: in ``make signoff`` and in a run of the mutants item alone at
  commit d59e6bb (own output folder), the check's proofs of the five
  survivors again ran under ``prlimit --cpu=20`` and left empty logs, so
  none was decided, and ``make check-survivors`` proved all five again.
- Antenna: the sign-off's antenna item passed on every configuration while
  its help still states that it sees of a macro only what the macro's LEF
  states, and the partition's abstract carries no antenna values. The strict
  antenna check of the merged top GDS found no marker (``31 antenna rules
  in the report``, ``no antenna marker``) on both builds.

Both rows stay tool items, and the top stays not signed off, as at releases
1.0 to 1.4.
