# Ditchling-SYNC

Ditchling-SYNC is the symbol synchronizer of a four-channel bonded OFDM
receiver for coax and powerline, in IHP SG13G2. Each channel finds its symbol
timing from the cyclic prefix (or a known preamble) at 102.4 MS/s, strips the
prefix, and the top reads the four channels out in lock-step as bonded symbols
of 1,024 samples on a 256-bit valid/ready bus at 100 MHz. The top,
`ditchling_sync`, holds four copies of the hardened partition `sync_channel`
and eight SRAM banks; each partition holds two more SRAMs.

![Routed top level of release 1.5 (ECO 2)](doc/images/ditchling_sync.png)

Documents: the [specification](doc/plan.rst), the [interface
specification](doc/interface.rst), the [design review](doc/design_review.rst),
the [integration notes](doc/integration.rst) with the [read-back of the
views](doc/views_readback.rst), the [release notes](doc/releases.rst), and the
[runs](runs/runs.rst) with their records.

## Targets and results

Figures are those of release 1.5 (ECO 2's build), from run 20 in the runs
table: the whole sign-off of `sync_channel_eco2` and `ditchling_sync_eco2`
and `make checks-eco2` on the clean rebuild of commit 3d3c76b (run 19, in the
working build, and run 23, from a fresh clone of 23fc6c2, gave the same);
the body start row is from run 22, the
measurement on ECO 2's RTL at commit 449994a. Timing is at the slow corner (1.08 V, 125 C)
with 5% OCV and 0.3 ns setup uncertainty, and hold at the fast corner as
well. Releases 1.2 to 1.4 are in the [release notes](doc/releases.rst), and
the [record of ECO 2](runs/013_eco2.rst) compares them.

| target | limit | measured | from |
|---|---|---|---|
| setup slack, every mode and corner | >= 0 | +1.31 ns partition, +0.63 ns top | sign-off slack |
| hold slack, every mode and corner | >= 0 | +0.056 ns partition, +0.122 ns top | sign-off slack |
| flat setup and hold across the hierarchy | >= 0 | +0.66 / +0.050 ns (func), +0.49 / +0.050 ns (shift) | `make checks-eco2` |
| recovery and removal, 14 reset networks, func | >= 0 | recovery +4.04 ns, removal +0.27 ns worst | `make checks-eco2` |
| recovery and removal, 14 reset networks, shift | >= 0 | recovery +20.3 ns, removal +0.31 ns worst | `make checks-eco2` |
| insertion, `clk_smpN` and `clk_cfg` | <= 4.6 ns | 1.57 to 1.62 ns, 1.99 ns | `make checks-eco2` |
| insertion, `clk_core` | <= 2.7 ns (aim 2.5) | 2.17 ns | `make checks-eco2` |
| skew in every domain, both levels | <= 0.6 ns (aim 0.5 for `clk_core`) | 0.502 ns `clk_core` (just over the aim), 0.36 ns `clk_cfg`, 0.43 ns `clk_smpN` | `make checks-eco2` |
| sample, output, ready, ring, power-manager budgets | as specified | met | sign-off slack and sdc |
| hand-off views read back | as stated in the integration notes | both abstracts, both levels' models at three corners, delivered constraints | `make checks-eco2` |
| ECO 2: partition cells added, moved | <= 600, 0 | 9, 0 (1 removed, none resized) | sign-off goals and frozen |
| ECO 2: top cells added, moved | <= 600, 0 | 543, 0 (308 removed, none resized) | sign-off goals and frozen |
| outline | <= 975,000 and 7,650,000 um2 | 960,620 and 7,541,370 um2 | sign-off goals |
| partition utilization | 54% | 53.7% | `make checks-eco2` |
| plain channels between partitions | <= 40 um | 39.84 um | `make checks-eco2` |
| static IR drop, partition | <= 2.0% | 0.068% | sign-off ir |
| static IR drop, top | <= 1.0% | 0.107% | sign-off ir |
| static IR drop, both levels | <= 3% | 0.171% | `make checks-eco2` |
| readout of one bonded symbol | <= 512 cycles | 512 (RTL and routed netlists) | bench, exit run |
| restart to rejoin | <= 4 symbols | 3 in the exit run; 4 at the worst phases (derived and directed) | bench, exit run |
| body start once locked, steady transmitter (reset settings) | as specified (Timing flywheel), for a lock with one applied peak in every symbol and no preamble: the first body after a lock at its lock peak's place; later bodies within 1.79 (S + 1) early and 1.79 (S + 1) + 1 late, S the farthest peak's place; a preamble or a symbol without a peak takes the lock outside this | measured on symbols of random phase: peaks 13 early to 14 late, so the first bodies too (each at its lock peak), the next seven bodies 3 early to 6 late, steady bodies (the eighth on) 4 early to 4 late (99.9% within 3) | `make check-body-start` (run 22) |
| sample port to bank write | <= 12 cycles | 7.9 to 8.9 cycles | bench, 16 seeds (run 10) |
| stop and restart under traffic, other channels | bit-exact | 0 mismatches, RTL and routed netlists | `make checks-eco2` |
| a stopped channel's clock stops at its root gate | as specified (Clock gate control) | every run on RTL and routed netlists | `make checks-eco2` (root gate check) |
| withdrawn restart, chip reset during a stop or a restart | as specified (Where requests meet) | every outcome met; `pm_ack` at most 11.7 cycles after a release (bound 20) | bench, `make checks-eco2` (root gate check) |
| the six faults mended by ECO 2 | as specified | each test fails on release 1.2 and passes on release 1.5 | bench ([record](runs/013_eco2.rst)) |
| DRC and LVS | clean | clean, both levels (top DRC on the main rules) | sign-off drc, lvs |
| antenna rules across the partitions' edges | clean | no marker (strict copy of the kit's deck) | `make checks-eco2` |
| mutants caught, all modules | >= 85% (26 of 30) | 27 partition, 26 top | sign-off mutants |
| mutants caught, control logic | >= 70% (14 of 20) | 16 partition, 16 top | sign-off mutants |
| line and branch coverage | >= 90% | 99.2% and 97.0% partition, 99.3% and 98.1% top | sign-off coverage |
| cells, partition and top (synthesis) | about 16,000 and 11,500 | 16,114 and 12,394 | synthesis |

The exit run, which stops and restarts each channel once during the
sustained workload, gives the same table on the RTL and the routed netlists
of both levels: [release notes, The exit run](doc/releases.rst#the-exit-run).

## Status

- Closed: the specification, interface and review tables; the RTL, the
  reference model and the self-checking bench; constraints by level and
  mode; the flow to GDS at both levels, ECO 1 as a scripted stage on the
  release 1.1 layouts and ECO 2 on ECO 1's; the hand-off views, read back;
  the root gate and handshake checks with their bad inputs; CI; the project's
  own checks on the three builds, which all pass; both exit criteria; the six
  faults that verification of release 1.2 found at the ports, each with its
  test; thirteen rules that the specification and interface left to guess;
  the body start accuracy, derived for the first body after a lock and
  measured on symbols of random phase for the later ones, for a lock with a
  peak in every symbol and no preamble.
- Signed off: release 1.5 at both levels, `sync_channel_eco2` and
  `ditchling_sync_eco2`, `SIGNOFF PASS` in `make signoff` and at the release
  bars (runs 19 and 20). It is the first release whose top is signed off.
  The partition was also signed off at releases 1.1 to 1.4.
- Open, for the older releases only: `ditchling_sync` (release 1.1) and
  `ditchling_sync_eco1` (releases 1.2 to 1.4) still catch 25 of 30 mutants
  against 26, and their rows in the [pending list](signoff/pending) are tool
  items, with `make check-survivors` standing in for the check's undecided
  proofs (tried again in run 24, unchanged).
- Open as a tool limit: the sign-off's antenna item leaves the nets across a
  partition's edge unjudged; the strict antenna check of the merged GDS
  stands in and has found no marker, runs 19, 20, 23 and 24 included (run 24
  tried the item again, unchanged).

Known weaknesses that bear on the top's verdict: its mutants are drawn from
the RTL, so release 1.5's draw is not release 1.2's, and it meets its bar of
26 on that draw; the empty readouts' start times and the partitions'
`all_stopped` level are checked by the RTL's assertions, not by the bench.
The rest are under Known weaknesses in the
[release notes](doc/releases.rst#known-weaknesses) and the
[integration notes](doc/integration.rst#known-weaknesses).

## Releases

Each release is named by its commit; its notes are in the
[release notes](doc/releases.rst). The commits after release 1.5 add the
records of runs 20 and 21, one rearrangement of the ECO scripts (commit
8b82be5), and the body start measurement (run 22) with the accuracy that the
specification now states from it; run 21, `make signoff` from a fresh clone of
8b82be5, rebuilt every layout and GDS of run 20 byte for byte and gave its six
verdicts, and run 23, the same from a fresh clone of 23fc6c2 with the
measurement in ECO 2's checks, gave run 20's figures and verdicts and run
22's measurement.

| release | commit | what changed | `signoff run --release` |
|---|---|---|---|
| [1.0](doc/releases.rst#release-1-0) | abda1d4 | the design, bench and constraints, and both levels laid out to GDS | partition PASS, top FAIL (mutants 25 of 30), run 11 |
| [1.1](doc/releases.rst#release-1-1) | 1e33e3a | the top's clock plan, the delivered constraints, the read-back of the views | partition PASS, top FAIL (mutants 25 of 30), run 13 |
| [1.2](doc/releases.rst#release-1-2) | f27fbf8 | ECO 1: a count of lock losses in each channel | ECO partition PASS, ECO top FAIL (mutants 25 of 30), run 15 |
| [1.3](doc/releases.rst#release-1-3) | e358944 | the root gate check; the design, layouts and views of release 1.2 | ECO partition PASS, ECO top FAIL (mutants 25 of 30), run 16 |
| [1.4](doc/releases.rst#release-1-4) | 3dac938 | bench checks of a withdrawn restart and of a chip reset during a stop or a restart; the design, layouts and views of release 1.2 | ECO partition PASS, ECO top FAIL (mutants 25 of 30), run 17 |
| [1.5](doc/releases.rst#release-1-5) | 3d3c76b | ECO 2: six faults mended at both levels; thirteen rules stated in the specification | ECO 2 partition PASS, ECO 2 top PASS, runs 19 and 20 |

## Building

The tools are the machine's synthesis, place-and-route, simulation and
equivalence tools, named in [tools/](tools/README.rst) with their versions,
the OpenROAD and KLayout open tools for pictures, the GDS merge and the strict
antenna check, Verilator, SymbiYosys for the proofs of the surviving mutants
and of the loss count's saturation, and the installed `signoff` command, which
is the project's sign-off.

| command | does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants, of both ECO partitions' too, the root gate check on the RTL with its bad input, the bench's handshake checks on their bad inputs, the documents' links with their bad input, the body start measurement on ECO 2's RTL with its bad input, the partition through global placement with its equivalence proof and floorplan checks, and the early sign-off of both levels |
| `make synth` | synthesis of both levels |
| `make place` | both levels through global placement |
| `make gds` | both levels to GDS, with the partition's views |
| `make eco1` | ECO 1 on the release 1.1 layouts: the patched sources, the partition's ECO stage, final stage and views, and the top over the new views |
| `make eco2` | ECO 2 on ECO 1's layouts: the patched sources, each level's patch module, the ECO stage, final stage and views of both levels |
| `make handoff` | the hand-off views of release 1.5, both levels, in build/handoff: GDS, LEF, Liberty at three corners, netlist, SPEF, and the constraints of each mode as the timer wrote them |
| `make checks` | the project's own checks: utilization, reset report, flat timing, clock insertion and skew, scan shift, unknowns after reset, the exit run on RTL and netlists, IR split, strict antenna rules on the top GDS, the read-back of the views, the proofs of the top's surviving mutants, the root gate check on RTL and netlists with its bad input, the bad inputs of the bench's handshake checks (about 30 minutes) |
| `make checks-eco1` | the same checks on ECO 1's build, with the proof that `losses` saturates (about 27 minutes) |
| `make checks-eco2` | the same checks on ECO 2's build, with the same proof and the body start measurement on its RTL |
| `make check-body-start` | the body start measurement: 64 runs of 2.5 ms of the top's RTL on symbols of random phase at the reset settings, summed into a report (ECO 2's RTL in `make checks-eco2`) |
| `make second-placement` | the top placed again at another density and routed, with its clock report |
| `make signoff` | release 1.1, ECO 1 and ECO 2 from a clean build to GDS, then the whole sign-off of the six configurations and the three builds' checks |

A release is rebuilt from a clean clone with `make signoff`, then
`signoff run signoff/NAME.toml --release` on each configuration, one at a
time (release 1.1 is judged by the two without a suffix, releases 1.2 to 1.4
by the two with `_eco1`, release 1.5 by the two with `_eco2`). `build/` holds every result and is never committed. Continuous
integration runs `.ci/run`, which calls `make ci`.
