Runs
====

One row a run that decided something. Slack is the worst setup and hold
slack over all clocks at the slow corner, by the flow's own timer with its
parasitics (placement estimate, then extraction after routing), unless the
row names the sign-off command. Cells count standard cells without fill.

===  ==========  ===================  ==============  =======  =======  =======  ========  =====  ============  ==========================
run  commit      level                stage reached   WNS ns   TNS ns   hold ns  overflow  DRC    cells / area  record
===  ==========  ===================  ==============  =======  =======  =======  ========  =====  ============  ==========================
1    ec6fd26     sync_channel         synthesis       -1.14    -34.5    n/a      n/a       n/a    16,018        `first synthesis`_
1    ec6fd26     ditchling_sync       synthesis       -1.79    -19.3    n/a      n/a       n/a    12,289        `first synthesis`_
2    ec6fd26     sync_channel         placement       +1.21    0        n/a      n/a       n/a    51.1 %        `first placement`_
2    ec6fd26     ditchling_sync       placement       -8.92    n/a      n/a      n/a       n/a    5.85:1        `first placement`_
3    5defa23     sync_channel         GDS             +1.22    0        +0.09    0         0      53.5 %        `first routing`_
3    5defa23     ditchling_sync       GDS             +1.11    0        +0.16    0         0      31.1 %        `first routing`_
4    c6fe279     sync_channel         sign-off OPEN   +1.34    0        +0.080   0         0      53.5 %        `whole sign-off`_
4    c6fe279     ditchling_sync       sign-off FAIL   +1.14    0        +0.103   0         0      31.1 %        `whole sign-off`_
5    c6fe279     ditchling_sync       crossings only  n/a      n/a      n/a      n/a       n/a    n/a           `whole sign-off`_
6    4becbe0     sync_channel         sign-off OPEN   +1.34    0        +0.080   0         0      53.5 %        `clean signoff`_
6    4becbe0     ditchling_sync       sign-off OPEN   +1.14    0        +0.103   0         0      31.1 %        `clean signoff`_
7    ed94e2a     sync_channel         sign-off PASS   +1.34    0        +0.080   0         0      53.5 %        `reset and trunks`_
7    ed94e2a     ditchling_sync       sign-off OPEN   +1.11    0        +0.141   0         0      21,767 cells  `reset and trunks`_
8    351cb32     sync_channel         sign-off PASS   +1.34    0        +0.080   0         0      53.5 %        `reset and trunks`_
8    351cb32     ditchling_sync       sign-off OPEN   +1.11    0        +0.141   0         0      21,767 cells  `reset and trunks`_
9    786c4ab     ditchling_sync       GDS, 2 places   +0.65    0        +0.138   0         0      7.54 mm2      `closure`_
10   abda1d4     sync_channel         sign-off PASS   +1.31    0        +0.056   0         0      53.2 %        `closure`_
10   abda1d4     ditchling_sync       sign-off OPEN   +0.68    0        +0.139   0         0      7.54 mm2      `closure`_
11   abda1d4     sync_channel         release PASS    +1.31    0        +0.056   0         0      53.2 %        `closure`_
11   abda1d4     ditchling_sync       release FAIL    +0.68    0        +0.139   0         0      7.54 mm2      `closure`_
12   5533e57     ditchling_sync       sign-off OPEN   +0.69    0        +0.119   0         0      7.54 mm2      `release 1.1`_
13   1e33e3a     sync_channel         release PASS    +1.31    0        +0.056   0         0      53.2 %        `release 1.1`_
13   1e33e3a     ditchling_sync       release FAIL    +0.69    0        +0.119   0         0      7.54 mm2      `release 1.1`_
14   69a777b     sync_channel         sign-off PASS   +1.31    0        +0.056   0         0      53.7 %        `eco 1`_
14   69a777b     ditchling_sync       sign-off OPEN   +0.69    0        +0.119   0         0      7.54 mm2      `eco 1`_
15   90b8f4b     sync_channel         release PASS    +1.31    0        +0.056   0         0      53.7 %        `eco 1`_
15   90b8f4b     ditchling_sync       release FAIL    +0.69    0        +0.119   0         0      7.54 mm2      `eco 1`_
16   e358944     sync_channel         release PASS    +1.31    0        +0.056   0         0      53.2 %        `release 1.3`_
16   e358944     ditchling_sync       release FAIL    +0.69    0        +0.119   0         0      7.54 mm2      `release 1.3`_
16   e358944     sync_channel_eco1    release PASS    +1.31    0        +0.056   0         0      53.7 %        `release 1.3`_
16   e358944     ditchling_sync_eco1  release FAIL    +0.69    0        +0.119   0         0      7.54 mm2      `release 1.3`_
17   3dac938     sync_channel         release PASS    +1.31    0        +0.056   0         0      53.2 %        `release 1.4`_
17   3dac938     ditchling_sync       release FAIL    +0.69    0        +0.119   0         0      7.54 mm2      `release 1.4`_
17   3dac938     sync_channel_eco1    release PASS    +1.31    0        +0.056   0         0      53.7 %        `release 1.4`_
17   3dac938     ditchling_sync_eco1  release FAIL    +0.69    0        +0.119   0         0      7.54 mm2      `release 1.4`_
18   c049a51     sync_channel         sign-off PASS   +1.31    0        +0.056   0         0      53.2 %        `after release 1.4`_
18   c049a51     ditchling_sync       sign-off OPEN   +0.69    0        +0.119   0         0      7.54 mm2      `after release 1.4`_
18   c049a51     sync_channel_eco1    sign-off PASS   +1.31    0        +0.056   0         0      53.7 %        `after release 1.4`_
18   c049a51     ditchling_sync_eco1  sign-off OPEN   +0.69    0        +0.119   0         0      7.54 mm2      `after release 1.4`_
19   305eae3     sync_channel_eco2    release PASS    +1.31    0        +0.056   0         0      53.7 %        `eco 2`_
19   305eae3     ditchling_sync_eco2  release PASS    +0.63    0        +0.122   0         0      7.54 mm2      `eco 2`_
20   3d3c76b     sync_channel         sign-off PASS   +1.31    0        +0.056   0         0      53.2 %        `eco 2`_
20   3d3c76b     ditchling_sync       sign-off OPEN   +0.69    0        +0.119   0         0      7.54 mm2      `eco 2`_
20   3d3c76b     sync_channel_eco1    sign-off PASS   +1.31    0        +0.056   0         0      53.7 %        `eco 2`_
20   3d3c76b     ditchling_sync_eco1  sign-off OPEN   +0.69    0        +0.119   0         0      7.54 mm2      `eco 2`_
20   3d3c76b     sync_channel_eco2    release PASS    +1.31    0        +0.056   0         0      53.7 %        `eco 2`_
20   3d3c76b     ditchling_sync_eco2  release PASS    +0.63    0        +0.122   0         0      7.54 mm2      `eco 2`_
21   8b82be5     sync_channel_eco2    sign-off PASS   +1.31    0        +0.056   0         0      53.7 %        `eco 2`_
21   8b82be5     ditchling_sync_eco2  sign-off PASS   +0.63    0        +0.122   0         0      7.54 mm2      `eco 2`_
22   449994a     ditchling_sync_eco2  RTL measure     n/a      n/a      n/a      n/a       n/a    n/a           `body start`_
23   23fc6c2     sync_channel         sign-off PASS   +1.31    0        +0.056   0         0      53.2 %        `body start`_
23   23fc6c2     ditchling_sync       sign-off OPEN   +0.69    0        +0.119   0         0      7.54 mm2      `body start`_
23   23fc6c2     sync_channel_eco1    sign-off PASS   +1.31    0        +0.056   0         0      53.7 %        `body start`_
23   23fc6c2     ditchling_sync_eco1  sign-off OPEN   +0.69    0        +0.119   0         0      7.54 mm2      `body start`_
23   23fc6c2     sync_channel_eco2    sign-off PASS   +1.31    0        +0.056   0         0      53.7 %        `body start`_
23   23fc6c2     ditchling_sync_eco2  sign-off PASS   +0.63    0        +0.122   0         0      7.54 mm2      `body start`_
24   bcefeda     ditchling_sync       mutants OPEN    n/a      n/a      n/a      n/a       n/a    n/a           `tool rows`_
24   bcefeda     ditchling_sync_eco2  antenna PASS    n/a      n/a      n/a      n/a       n/a    n/a           `tool rows`_
===  ==========  ===================  ==============  =======  =======  =======  ========  =====  ============  ==========================

Synthesis slack is by ideal clocks and fan-out wires, before any repair.
Runs 4 to 8 are the sign-off command's, whose slack counts the worst mode and
corner and whose DRC count is the kit's deck; run 5 is the top's crossings
check alone, after its list was written, and it passes. Runs 8, 11 and 13 are
clean ``make signoff`` runs from a fresh clone; run 11 is release 1.0
(commit abda1d4) and run 13 release 1.1 (commit 1e33e3a), whose stage column
gives the release bars' verdict. Run 12 is the top rebuilt with the new clock
plan, with its whole sign-off and a second placement. Runs 14 and 15 are ECO 1
(release 1.2) on the release 1.1 layouts, their levels named
``sync_channel_eco1`` and ``ditchling_sync_eco1`` in the sign-off: run 14 the
ECO's own build and whole sign-off, and run 15 a clean ``make signoff`` from a
fresh clone, which rebuilt release 1.1 and ECO 1 and signed off all four
configurations. Run 16 is release 1.3 (commit e358944): a clean ``make
signoff`` from a fresh clone, byte for byte the layouts of run 15, with the
release bars on each of the four configurations, whose names its rows give.
Run 17 is release 1.4 (commit 3dac938), the same again with the extended
bench; its layouts gave every figure of run 16 (run 16's build was not kept
for a byte comparison). Run 18 is ``make signoff`` from a fresh clone of
c049a51, after release 1.4, with every figure of run 17 and the fourth bad
input of the handshake checks in both builds' checks; its lock item needed
a separate run (see its record). Runs 19 and 20 are ECO 2 (release 1.5) on
the layouts of release 1.2, levels ``sync_channel_eco2`` and
``ditchling_sync_eco2``: run 19 its build, whole sign-off and release bars in
the working build at commit 305eae3, and run 20 ``make signoff`` from a fresh
clone of 3d3c76b, which signs off all six configurations, with the release
bars on the two of ECO 2. Run 21 is ``make signoff`` again from a fresh
clone of 8b82be5, after a rearrangement of the ECO scripts; its other four
configurations gave run 20's verdicts too. Run 22 is the body start
measurement on ECO 2's RTL (``make check-body-start``), which has no layout
figures. Run 23 is ``make signoff`` from a fresh clone of 23fc6c2, with the
measurement in ECO 2's checks; it gave run 20's figures and six verdicts and
run 22's measurement. Run 24 tries the two tool rows of the pending list
again on a working build of bcefeda (six GDS byte for byte as run 23's): the
top's mutants item alone and ECO 2's top's antenna item alone; both rows stay.
From run 7 the top's
last column counts its placed standard cells.
Hold in run 3 is the worst over the slow, typical and fast corners (the fast
corner binds), and so is run 9's, by the flow's timer on the build at the
flow's own placement density; its second placement is described in the record. Utilization of the top is cells and macros over the core.

.. _first synthesis: 001_first_synthesis.rst
.. _first placement: 002_first_placement.rst
.. _first routing: 003_first_routing.rst
.. _whole sign-off: 004_whole_signoff.rst
.. _clean signoff: 005_clean_signoff.rst
.. _reset and trunks: 006_reset_trunks_mutants.rst
.. _closure: 007_closure.rst
.. _release 1.1: 008_release_1_1.rst
.. _eco 1: 009_eco1.rst
.. _release 1.3: 010_release_1_3.rst
.. _release 1.4: 011_release_1_4.rst
.. _after release 1.4: 012_after_release_1_4.rst
.. _eco 2: 013_eco2.rst
.. _body start: 014_body_start.rst
.. _tool rows: 015_tool_rows.rst
