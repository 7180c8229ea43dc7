Tool rows tried again on the working build (run 24)
===================================================

Run 24 tries the pending list's two tool rows again with sign-off 1.6d, on a
working build of commit bcefeda. No RTL, constraint, layout script or sign-off
input changed since run 23; commit bcefeda changed the specification's Timing
flywheel and the release notes only.

What was run
------------

``make -j3 gds views-sync_channel views-ditchling_sync pictures eco1 eco2``
from an empty build took 4.2 minutes. All six GDS have run 23's checksums
(given in the `run 23 record`_), byte for byte. Then, each with its own
output folder:

- ``signoff run signoff/ditchling_sync.toml --only mutants`` (5.5 minutes);
- ``signoff run signoff/ditchling_sync_eco2.toml --only antenna`` (23 s);
- ``make check-antenna-strict`` on ECO 2's top GDS (12 minutes).

Results
-------

The top's mutants item is OPEN, as in every run since release 1.0, and each
of the five survivors is still proved under a CPU limit of 20 s, with an
empty proof log::

   OPEN  mutants      1 of 2 items passed, 327 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   cd .../mutants/proofs && prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof2.blif; strash; miter proof.aig; ...'

The survivors are the five that the pending row names (readout
``start_time``, ``chan_input`` ``loaded``, ``chan_ring_node`` ``offer_ki``,
the root gate held open, the flywheel phase bit); the control set caught 16
of 20, over its bar.

The antenna item passed, and still reads the top with the partition as its
abstract (``build/sync_channel_eco2/views/sync_channel.lef`` in the item's
list of LEF files), so the nets that cross the partition's edge stay
unjudged by it::

   PASS  antenna      1 of 1 items passed, 22 s

The strict check of ECO 2's merged top GDS read 31 antenna rules and found no
marker. Both tool rows stay as they were; the strict antenna row now names
run 24 too.

Not run
-------

No whole sign-off, no other item and no other configuration; the mutants
item was not run on ``ditchling_sync_eco1``, whose survivors are the same
five (run 23). The project's other checks were not run on this build.

.. _run 23 record: 014_body_start.rst#run-23
