# Ditchling-SYNC

Ditchling-SYNC is the symbol synchronizer of a four-channel bonded OFDM
receiver for coax and powerline, in IHP SG13G2. Each channel finds its symbol
timing from the cyclic prefix (or a known preamble) at 102.4 MS/s, strips the
prefix, and the top reads the four channels out in lock-step as bonded symbols
of 1,024 samples on a 256-bit valid/ready bus at 100 MHz. The top,
`ditchling_sync`, holds four copies of the hardened partition `sync_channel`
and eight SRAM banks; each partition holds two more SRAMs.

![Routed top level of releases 1.2 to 1.4, whose own layout is release 1.1's](doc/images/ditchling_sync.png)

Documents: the [specification](doc/plan.rst), the [interface
specification](doc/interface.rst), the [design review](doc/design_review.rst),
the [integration notes](doc/integration.rst) with the [read-back of the
views](doc/views_readback.rst), the [release notes](doc/releases.rst), and the
[runs](runs/runs.rst) with their records.

## Targets and results

Figures are those of release 1.4, whose build is release 1.2's, from run 17
in the runs table: the whole sign-off of `sync_channel_eco1` and
`ditchling_sync_eco1` and `make checks-eco1` on the clean rebuild of commit
3dac938 (runs 15, 16 and 18 gave the same). Timing is at the slow corner (1.08 V,
125 C) with 5% OCV and 0.3 ns setup uncertainty, and hold at the fast corner
as well. Release 1.1's figures (run 13) differ only where the ECO column of
the [ECO 1 record](runs/009_eco1.rst) says so.

| target | limit | measured | from |
|---|---|---|---|
| setup slack, every mode and corner | >= 0 | +1.31 ns partition, +0.69 ns top | sign-off slack |
| hold slack, every mode and corner | >= 0 | +0.056 ns partition, +0.119 ns top | sign-off slack |
| flat setup and hold across the hierarchy | >= 0 | +0.67 / +0.050 ns (func), +0.60 / +0.050 ns (shift) | `make checks-eco1` |
| recovery and removal, 14 reset networks, func | >= 0 | recovery +4.03 ns, removal +0.27 ns worst | `make checks-eco1` |
| recovery and removal, 14 reset networks, shift | >= 0 | recovery +20.4 ns, removal +0.28 ns worst | `make checks-eco1` |
| insertion, `clk_smpN` and `clk_cfg` | <= 4.6 ns | 1.57 to 1.62 ns, 1.95 ns | `make checks-eco1` |
| insertion, `clk_core` | <= 2.7 ns (aim 2.5) | 2.13 ns | `make checks-eco1` |
| skew in every domain, both levels | <= 0.6 ns (aim 0.5 for `clk_core`) | 0.46 ns `clk_core`, 0.32 ns `clk_cfg`, 0.43 ns `clk_smpN` | `make checks-eco1` |
| sample, output, ready, ring, power-manager budgets | as specified | met | sign-off slack and sdc |
| hand-off views read back | as stated in the integration notes | both abstracts, both levels' models at three corners, delivered constraints | `make checks-eco1` |
| ECO 1: partition cells added, moved | <= 600, 0 | 143, 0 (none removed or resized) | sign-off frozen |
| ECO 1: top cells added, removed, moved | 0 | 0, 0, 0 | sign-off frozen |
| outline | <= 975,000 and 7,650,000 um2 | 960,620 and 7,541,370 um2 | sign-off goals |
| partition utilization | 54% | 53.7% | `make checks-eco1` |
| plain channels between partitions | <= 40 um | 39.84 um | `make checks-eco1` |
| static IR drop, partition | <= 2.0% | 0.068% | sign-off ir |
| static IR drop, top | <= 1.0% | 0.107% | sign-off ir |
| static IR drop, both levels | <= 3% | 0.171% | `make checks-eco1` |
| readout of one bonded symbol | <= 512 cycles | 512 (RTL and routed netlists) | bench, exit run |
| restart to rejoin | <= 4 symbols | 3 in the exit run; 4 at the worst phases (derived and directed) | bench, exit run |
| sample port to bank write | <= 12 cycles | 7.9 to 8.9 cycles | bench, 16 seeds (run 10) |
| stop and restart under traffic, other channels | bit-exact | 0 mismatches, RTL and routed netlists | `make checks-eco1` |
| a stopped channel's clock stops at its root gate | as specified (Clock gate control) | every run on RTL and routed netlists, both builds | `make checks-eco1` (root gate check) |
| withdrawn restart, chip reset during a stop or a restart | as specified (Where requests meet) | every outcome met; `pm_ack` at most 11.6 cycles after a release in the sign-off's bench, 11.7 in its gate-level runs, 11.1 to 11.9 over seeds 1 to 8 (bound 20) | bench, `make checks-eco1` (root gate check), run 17 (seeds 1 to 8 on the RTL) |
| DRC and LVS | clean | clean, both levels (top DRC on the main rules) | sign-off drc, lvs |
| antenna rules across the partitions' edges | clean | no marker (strict copy of the kit's deck) | `make checks-eco1` |
| mutants caught, all modules | >= 85% (26 of 30) | 27 partition, 25 top; of the top's five survivors, the root gate held open fails `make check-root-gates` | sign-off mutants |
| mutants caught, control logic | >= 70% (14 of 20) | 16 partition, 16 top | sign-off mutants |
| line and branch coverage | >= 90% | 99.2% and 97.0% partition, 99.3% and 98.1% top | sign-off coverage |
| cells, partition and top (synthesis) | about 16,000 and 11,500 | 16,103 and 12,337 | synthesis |

The exit run, which stops and restarts each channel once during the
sustained workload, gives the same table on the RTL and the routed netlists
of both levels: [release notes, The exit run](doc/releases.rst#the-exit-run).

## Status

- Closed: the specification, interface and review tables; the RTL, the
  reference model and the self-checking bench; constraints by level and
  mode; the flow to GDS at both levels, and ECO 1 as a scripted stage on the
  released layouts; the hand-off views, read back; the root gate and
  handshake checks with their bad inputs; CI; the project's own checks on
  both builds, which all pass; both exit criteria.
- Signed off: `sync_channel` at release 1.1 (runs 11, 13, 16 and 17) and
  `sync_channel_eco1` at releases 1.2 to 1.4 (runs 15 to 17), `SIGNOFF PASS`
  in `make signoff` and at the release bars.
- Open: the top is signed off at no release. `ditchling_sync` and
  `ditchling_sync_eco1` pass every check but mutants, where the bench
  catches 25 of 30 against a bar of 26 (`SIGNOFF OPEN`, and `SIGNOFF FAIL`
  at the release bars). The five survivors change nothing that a port shows,
  but the check's own proof stops each at a fixed CPU limit of 20 s, so the
  rows in the [pending list](signoff/pending) are tool items and `make
  check-survivors` stands in with an unbounded proof of each. One of them,
  the root gate held open, lets a stopped channel's clock run on, which
  `make check-root-gates` catches beside the sign-off at the partition's
  clock pin ([record of run 17](runs/011_release_1_4.rst)).
- Open as a tool limit: the sign-off's antenna item leaves the nets across a
  partition's edge unjudged; the strict antenna check of the merged GDS
  stands in and has found no marker, runs 17 and 18 included.

Known weaknesses that bear on that verdict: the survivors' proofs mirror the
RTL's write and read conditions, the gate survivor's covers only the reset
that holds the partition, and the offer survivor's needs the ring reset to
come only with the chip reset. The rest are under Known weaknesses in the
[release notes](doc/releases.rst#known-weaknesses) and the
[integration notes](doc/integration.rst#known-weaknesses).

## Releases

Each release is named by its commit; its notes are in the
[release notes](doc/releases.rst). The commits after release 1.4 change no
design, layout or view: they add documents, records, a fourth bad input of
the handshake checks and a link check of the documents.

| release | commit | what changed | `signoff run --release` |
|---|---|---|---|
| [1.0](doc/releases.rst#release-1-0) | abda1d4 | the design, bench and constraints, and both levels laid out to GDS | partition PASS, top FAIL (mutants 25 of 30), run 11 |
| [1.1](doc/releases.rst#release-1-1) | 1e33e3a | the top's clock plan, the delivered constraints, the read-back of the views | partition PASS, top FAIL (mutants 25 of 30), run 13 |
| [1.2](doc/releases.rst#release-1-2) | f27fbf8 | ECO 1: a count of lock losses in each channel | ECO partition PASS, ECO top FAIL (mutants 25 of 30), run 15 |
| [1.3](doc/releases.rst#release-1-3) | e358944 | the root gate check; the design, layouts and views of release 1.2 | ECO partition PASS, ECO top FAIL (mutants 25 of 30), run 16 |
| [1.4](doc/releases.rst#release-1-4) | 3dac938 | bench checks of a withdrawn restart and of a chip reset during a stop or a restart; the design, layouts and views of release 1.2 | ECO partition PASS, ECO top FAIL (mutants 25 of 30), run 17 |

## Building

The tools are the machine's synthesis, place-and-route, simulation and
equivalence tools, named in [tools/](tools/README.rst) with their versions,
the OpenROAD and KLayout open tools for pictures, the GDS merge and the strict
antenna check, Verilator, SymbiYosys for the proofs of the surviving mutants
and of the loss count's saturation, and the installed `signoff` command, which
is the project's sign-off.

| command | does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants, of the ECO partition's too, the root gate check on the RTL with its bad input, the bench's handshake checks on their bad inputs, the documents' links with their bad input, the partition through global placement with its equivalence proof and floorplan checks, and the early sign-off of both levels |
| `make synth` | synthesis of both levels |
| `make place` | both levels through global placement |
| `make gds` | both levels to GDS, with the partition's views |
| `make eco1` | ECO 1 on the release 1.1 layouts: the patched sources, the partition's ECO stage, final stage and views, and the top over the new views |
| `make handoff` | the hand-off views of releases 1.2 to 1.4 (the same files), both levels, in build/handoff: GDS, LEF, Liberty at three corners, netlist, SPEF, and the constraints of each mode as the timer wrote them |
| `make checks` | the project's own checks: utilization, reset report, flat timing, clock insertion and skew, scan shift, unknowns after reset, the exit run on RTL and netlists, IR split, strict antenna rules on the top GDS, the read-back of the views, the proofs of the top's surviving mutants, the root gate check on RTL and netlists with its bad input, the bad inputs of the bench's handshake checks (about 30 minutes) |
| `make checks-eco1` | the same checks on the ECO build, with the proof that `losses` saturates (about 27 minutes) |
| `make second-placement` | the top placed again at another density and routed, with its clock report |
| `make signoff` | release 1.1 and ECO 1 from a clean build to GDS, then the whole sign-off of the four configurations and both builds' checks |

A release is rebuilt from a clean clone with `make signoff`, then
`signoff run signoff/NAME.toml --release` on each of the four configurations,
one at a time (release 1.1 is judged by the two without `_eco1`, releases 1.2
to 1.4 by the two with it). `build/` holds every result and is never committed. Continuous
integration runs `.ci/run`, which calls `make ci`.
