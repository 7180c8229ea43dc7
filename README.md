# Ditchling-SYNC

Ditchling-SYNC is the symbol synchronizer of a four-channel bonded OFDM
receiver for coax and powerline, in IHP SG13G2. Each channel finds its symbol
timing from the cyclic prefix (or a known preamble) at 102.4 MS/s, strips the
prefix, and the top reads the four channels out in lock-step as bonded symbols
of 1,024 samples on a 256-bit valid/ready bus at 100 MHz. The top,
`ditchling_sync`, holds four copies of the hardened partition `sync_channel`
and eight SRAM banks; each partition holds two more SRAMs.

![Routed top level of releases 1.2 to 1.4, whose own layout is release 1.1's](doc/images/ditchling_sync.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration in [doc/integration.rst](doc/integration.rst), with the read-back
of the hand-off views in [doc/views_readback.rst](doc/views_readback.rst).
Runs and their records are in [runs/](runs/runs.rst).

## Releases

Each release is named by its commit. The commits after release 1.4 add
documents and records only (this README, the tools' README, the runs, and
the reason of the `strict-antenna` row in signoff/pending).

| release | commit | what changed | `signoff run --release` |
|---|---|---|---|
| 1.0 | abda1d4 | the design, bench and constraints, and both levels laid out to GDS | partition PASS, top FAIL (mutants 25 of 30), run 11 |
| 1.1 | 1e33e3a | the top's clock plan, the delivered constraints, the read-back of the views | partition PASS, top FAIL (mutants 25 of 30), run 13 |
| 1.2 | f27fbf8 | ECO 1: a count of lock losses in each channel | ECO partition PASS, ECO top FAIL (mutants 25 of 30), run 15 |
| 1.3 | e358944 | the root gate check; the design, layouts and views of release 1.2 | ECO partition PASS, ECO top FAIL (mutants 25 of 30), run 16 |
| 1.4 | 3dac938 | bench checks of a withdrawn restart and of a chip reset during a stop or a restart; the design, layouts and views of release 1.2 | ECO partition PASS, ECO top FAIL (mutants 25 of 30), run 17 |

## Release 1.4

Release 1.4 is release 1.2's design, layouts and hand-off views with the
top's bench extended, and `make handoff` delivers the same files. The
interface specification (Where requests meet) stated two outcomes that no
bench run produced: a restart withdrawn before its `pm_ack`, and a chip
reset during a stop. The specification now also states that `pm_ack` moves
only to a level that `pm_req` has shown since its last move or the chip
reset, and that a restart asked for at a chip reset release gives `pm_ack`
within 20 core cycles. The bench produces each case in mid-traffic, with the
other channels' beats compared bit-exact throughout:

- the `rejoin` run withdraws a restart 1 to 7 cycles after its request and
  requires `pm_ack` to rise, then to fall within 60 cycles, and the channel
  to stay out of the bond until its next restart rejoins within four
  symbols;
- the `resets` run asserts the chip reset with one channel stopping and
  another restarting, and again with one channel stopped. The channel asked
  to stop must stay stopped while the others restart within 20 cycles of the
  release, then rejoin within four symbols once its `pm_req` rises;
- every run checks the handshake rule on every core edge.

`make check-handshake-cases` shows each new check failing on a copy of the
power sequencer with the fault it exists for: a withdrawn restart dropped, a
restart after every chip reset whatever `pm_req` asks, and requests ignored
for 63 cycles after a chip reset. The design passes every new check on the
RTL and on the routed netlists of both builds, so no design fault was found.
The root gate check now counts the stopped spans that begin at a chip reset
release, and shows the stopping channel's clock held stopped after the new
chip reset.

From a fresh clone of 3dac938, `make signoff` rebuilt release 1.1 and ECO 1
(run 17), and `signoff run --release` followed on each configuration:

| configuration | `make signoff` | `signoff run --release` |
|---|---|---|
| `sync_channel` (release 1.1) | `SIGNOFF PASS`, 30 checks | `SIGNOFF PASS`, 30 checks |
| `ditchling_sync` (release 1.1) | `SIGNOFF OPEN`, 30 passed, open: mutants | `SIGNOFF FAIL`, 30 passed, failed: mutants |
| `sync_channel_eco1` (releases 1.2 to 1.4) | `SIGNOFF PASS`, 31 checks | `SIGNOFF PASS`, 31 checks |
| `ditchling_sync_eco1` (releases 1.2 to 1.4) | `SIGNOFF OPEN`, 31 passed, open: mutants | `SIGNOFF FAIL`, 31 passed, failed: mutants |

Every project check passed in the same run on both builds (`make checks` and
`make checks-eco1`), the bad inputs of the new checks included, and both
exit criteria hold. The layouts gave every figure of run 16. The partition
is signed off (`sync_channel_eco1` at the release bars); the top fails them
on mutants alone, 25 of 30 against 26, with the same five survivors, which
`make check-survivors` proves harmless at the ports.

Record: [runs/011_release_1_4.rst](runs/011_release_1_4.rst).

## Release 1.3

Release 1.3 is release 1.2's design, layouts and hand-off views with a check
added: `make handoff` delivers the same files. The specification (Clock gate
control) now states what each channel's partition clock pin sees: every
`clk_smpN` edge while the chip reset or test mode holds the root gate open
and while the channel runs, none while it is stopped, and at least four
before a restart's `pm_ack`, so that the sample reset is released on a
running clock. `make check-root-gates` runs every run of the top's bench with
each partition's clock pin watched against these rules, on the RTL and on
the routed netlists of both levels, and `make check-root-gates-case` shows it
failing on a root gate enable held at 1.

That fault is one of the top's five surviving mutants. It breaks the stated
behaviour that a stop stops the channel's clock, but no port shows it, and
the sign-off's bench may not look inside the design: a bench that names the
partition's clock pin fails the bench check (item `inside`), and the mutants
check simulates the top as one flattened module, where the pin has no name.
The watcher is therefore a bench of its own around the unchanged sign-off
bench, and the sign-off still counts 25 of 30 against a bar of 26. The top is
not signed off at release 1.3 either.

From a fresh clone of e358944, `make signoff` rebuilt release 1.1 and ECO 1
byte for byte as run 15 (run 16), and `signoff run --release` followed on
each configuration:

| configuration | `make signoff` | `signoff run --release` |
|---|---|---|
| `sync_channel` (release 1.1) | `SIGNOFF PASS`, 30 checks | `SIGNOFF PASS`, 30 checks |
| `ditchling_sync` (release 1.1) | `SIGNOFF OPEN`, 30 passed, open: mutants | `SIGNOFF FAIL`, 30 passed, failed: mutants |
| `sync_channel_eco1` (releases 1.2 and 1.3) | `SIGNOFF PASS`, 31 checks | `SIGNOFF PASS`, 31 checks |
| `ditchling_sync_eco1` (releases 1.2 and 1.3) | `SIGNOFF OPEN`, 31 passed, open: mutants | `SIGNOFF FAIL`, 31 passed, failed: mutants |

Every project check passed in the same run on both builds (`make checks` and
`make checks-eco1`), the root gate check on the RTL and the routed netlists
of both levels and its failure on the held gate included, and both exit
criteria hold. The partition is signed off (`sync_channel_eco1` at the
release bars); the top fails them on mutants alone, 25 of 30 against 26, with
the same five survivors, which `make check-survivors` proves harmless at the
ports.

Record: [runs/010_release_1_3.rst](runs/010_release_1_3.rst).

## Release 1.2

Release 1.2 is release 1.1 with ECO 1, a count of lock losses in each
channel: channel register 0x07 `losses` counts the flywheel's returns from
LOCKED to SEARCH, saturates at 0xFFFF and clears on a write, and the channel
`id` reads 0x5C02. It is the delivered design (`make handoff`), and releases
1.3 and 1.4 deliver the same views: commit f27fbf8. The ECO was made on the released
layout:

- The released RTL, bench, constraints and flow scripts are as they were, so
  `make` still builds release 1.1. The RTL and bench changes are patches in
  [eco/](eco), applied to copies under `build/eco1`.
- The partition's ECO stage copies the new registers' cones from the patched
  synthesis into the released routed partition, with every released cell
  locked, and adds read terms in front of the ring output registers: 143
  cells added, none removed, resized or moved, 250 nets rerouted,
  utilization 53.2% to 53.7%.
- The top keeps every cell, place and wire of release 1.1 and reads the new
  partition views; its GDS holds the new partition.

From a fresh clone of 90b8f4b, `make signoff` rebuilt release 1.1 and ECO 1
(run 15) and gave the verdicts below. While its sign-offs ran, the clone was
moved to f27fbf8, which only fixes how the ECO checks' settings are expanded,
so the run's last step, `make checks-eco1`, used that fix. The build and
sign-off inputs of the two commits are the same.

| configuration | `make signoff` | `signoff run --release` |
|---|---|---|
| `sync_channel` (release 1.1) | `SIGNOFF PASS`, 30 checks | not run (run 13: PASS) |
| `ditchling_sync` (release 1.1) | `SIGNOFF OPEN`, 30 passed, open: mutants | not run (run 13: FAIL) |
| `sync_channel_eco1` | `SIGNOFF PASS`, 31 checks | `SIGNOFF PASS` |
| `ditchling_sync_eco1` | `SIGNOFF OPEN`, 31 passed, open: mutants | `SIGNOFF FAIL`, failed: mutants |

Every project check passed in the same run on both builds (`make checks` and
`make checks-eco1`, which adds the proof that `losses` saturates and its
failure on a wrapping count), and both exit criteria hold at both releases.
The partition is signed off at release 1.2. The top is not: its
bench catches 25 of its 30 mutants against a bar of 26, the same five
survivors as at release 1.1, which the project's proofs show harmless and the
sign-off command's own proof leaves undecided (see Status).

Record: [runs/009_eco1.rst](runs/009_eco1.rst).

## Release 1.1

Release 1.1 is commit 1e33e3a, and `make` at any later
commit still builds its databases, on which ECO 1 is made. Against release
1.0 it changes the top's clock plan, the hand-off constraints and the checks,
and no RTL:

- The tap padding reads the partition's insertion from the clock report
  written with its timing views, and `clk_cfg`'s partition drops and its
  west tap are padded against each other. `clk_cfg` skew fell from 0.45 to
  0.32 ns, and to 0.38 ns at a second placement (0.55 ns before).
- `make handoff` delivers each level's constraints as the timer writes them
  from the routed level, with each budget's reference register named, so no
  procedure of the sign-off command is needed to read them.
- `make check-views` reads both levels' abstracts and timing models back, and
  `make check-survivors` proves that the top's five surviving mutants change
  nothing that a port shows.

From a fresh clone of 1e33e3a, `make signoff` rebuilt both levels (run 13)
and gave:

| level | `make signoff` | `signoff run --release` |
|---|---|---|
| `sync_channel` | `SIGNOFF PASS`, 30 checks | `SIGNOFF PASS`, 30 checks |
| `ditchling_sync` | `SIGNOFF OPEN`, 30 passed, open: mutants | `SIGNOFF FAIL`, 30 passed, failed: mutants |

Every project check passed in the same run, and both exit criteria hold. The
top is not signed off at this release: the bench catches 25 of its 30
mutants against a bar of 26, and a release allows nothing open. The
sign-off command's own proof would replace a mutant that changes no output,
but it stops each of the five at a CPU limit of 20 s, which the
configuration's `patience` does not raise. The project's proofs show all
five harmless (see Status).

Release 1.0 (commit abda1d4) signed off the partition with the same
verdicts. It was rebuilt in full in run 11, and that commit still gives a
complete build (`make -n signoff` in a clone checked out at it).

## Targets and results

Figures are those of release 1.4, whose build is release 1.2's, from run 17
in the runs table: the whole sign-off of the ECO levels `sync_channel_eco1`
and `ditchling_sync_eco1` and `make checks-eco1`, on the clean rebuild of
commit 3dac938. Runs 15 and 16 gave the same figures on the same layouts. Timing is at the
slow corner (1.08 V, 125 C) with 5% OCV and 0.3 ns setup uncertainty, and
hold at the fast corner as well. Release 1.1's figures, from run 13, differ
only where the ECO column of the record [runs/009_eco1.rst](runs/009_eco1.rst)
says so.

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

The exit run stops and restarts each channel once during the sustained
workload (seed 1), on the RTL and on the routed netlists of both levels, and
the two tables agree:

| channel | stop cycle | restart cycle | rejoin, symbols | beats compared for the others | mismatches | readout cycles per symbol |
|---|---|---|---|---|---|---|
| 0 | 8,428 | 8,779 | 3 | 5,632 | 0 | 512 |
| 1 | 12,016 | 12,838 | 3 | 6,144 | 0 | 512 |
| 2 | 16,084 | 17,533 | 3 | 7,168 | 0 | 512 |
| 3 | 4,647 | 5,921 | 3 | 6,144 | 0 | 512 |

## Status

What is closed and open at this commit:

- Closed: the specification, interface and review tables, ECO 1 included;
  the reference model, the RTL and the self-checking bench, with exact checks
  of every readout's start and of the sample-to-bank latency; constraints by
  level and mode, and the delivered constraints written from the routed
  levels; the flow to GDS at both levels, with the top's `clk_core` and
  `clk_cfg` trunks built by script before placement and their taps, drops
  and macro pins padded against each other; ECO 1 as a scripted stage on the
  released layouts, with its RTL and bench patches in `eco/`; the views of
  both levels, read back by `make check-views`; the root gate rules of the
  specification and their check around the top's bench (`make
  check-root-gates`, with its bad input); the bench's checks of a withdrawn
  restart, of a chip reset during a stop or a restart and of the handshake
  rule, with their bad inputs (`make check-handshake-cases`); the CI checks;
  the project's own checks on both builds, which all pass; both exit
  criteria (stop and restart under traffic, and recovery and removal on all
  14 reset networks) on releases 1.1 to 1.4.
- `sync_channel` is signed off at release 1.1 (runs 11, 13, 16 and 17) and
  `sync_channel_eco1` at releases 1.2 to 1.4: `SIGNOFF PASS` in `make
  signoff` and at the release bars (runs 15 to 17).
- The top is not signed off at any release: `ditchling_sync` and
  `ditchling_sync_eco1` give `SIGNOFF OPEN`, with every check passed but
  mutants, where the bench catches 25 of 30 against the bar of 26. The
  five left change nothing that a port shows: `readout` `start_time`,
  `chan_input` `loaded` and `chan_ring_node` `offer_ki` without their
  resets (each read only after a reset register or synchronizer has let a
  later value in), the root gate enable held at 1 (`gate_control.sv:20`), and
  the flywheel's phase bit 20 held at 0 on a wrap, which no legal stimulus
  reaches. The check's own proof leaves each undecided at a fixed CPU limit
  of 20 s, with `patience` at 1, 10 or 40 (still so in run 17), so the rows in
  [signoff/pending](signoff/pending) are tool items. `make check-survivors`
  (and `make checks-eco1` on the patched RTL) stands in: an unbounded proof,
  for each survivor, of the property that keeps it from the ports. All five
  prove at every release. The root gate held open also breaks a stated
  behaviour, a stopped channel's clock stopping, which only the partition's
  clock pin shows: `make check-root-gates` catches it, but the sign-off's
  bench may not look inside the design, so its count does not change.
- Open as a tool limit: sign-off's antenna item leaves the nets across a
  partition's edge unjudged; the strict antenna check of the merged GDS
  stands in and finds no marker at any release, run 17 included (`strict-antenna` in
  signoff/pending).

The RTL was frozen at da0d470 and reopened twice for findings: an empty
free-running readout could hold up the first placed readout by up to 12
cycles (3465a70), and the detection threshold reset to 8/16, which locked on
noise about once in 31,600 samples; it now resets to 12/16 (297871f).

Known weaknesses:

- The root gate check stands beside the sign-off, not in it, and runs each
  bench run once (seed 1, from reset) on the RTL and the routed netlists,
  not from the sign-off's random starts. Its restart bound (four edges before
  `pm_ack`) is derived from the specification's sequence, and at a chip
  reset release it allows up to two edges but requires none. Stated
  behaviour of stop and restart that no bench checks (the order of the
  internal resets, the gate's exact closing, a chip reset that meets a
  withdrawn request) is listed in the design review's release 1.4 findings.
- The sign-off's simulator (Verilator 5.046) loses the design's reset edge
  when a bench process that waits on `rst_n`, declared after the process
  that drives it, waits again in the time step of the assignment. That, not
  the bench, failed the `resets` run and the partition's gate-level runs
  when the root gate watcher was first put at the end of the sign-off bench
  (the record of release 1.4, The simulator probe). The bench keeps every such process above its
  main process. `root_gate_tb` waits on `rst_n` as well and runs under the
  project's simulator only.
- Each new handshake case is produced once a run, at one seed: the restart
  is withdrawn 1 to 7 cycles after its request, so never in the last cycles
  before `pm_ack`, and the chip reset meets a restart 2 to 8 cycles after
  its request. The `restart_after_reset` bad input fails at each run's first
  release already, before the new chip resets. Each bad input of `make
  check-handshake-cases` and `make check-root-gates-case` is a whole copy of
  the RTL unit with its fault, so a later change to that unit is not carried
  into the copies; they stand for the unit as released.
- ECO 1: the bench does not observe the loss request itself, so the stop
  with the request high rests on a probe outside the bench; no bench run
  produces a loss that a reset keeps from being counted, nor a loss during a
  busy handshake (unreachable by the flywheel). Saturation at 0xFFFF is
  proved, not simulated. The fix of review finding E9 (a reset's assertion
  spread marking a loss) rests on reasoning, since no simulation with cell
  delays covers it.
- ECO 1 placed 20 of its cells more than 12 rows from their start, up to
  105 um, as the ring node's area is full; the flat shift setup slack fell
  from +1.00 to +0.60 ns, on the chip reset's recovery at the partition's
  ring output registers.

- The timing models read the partition's `stop_req` and `all_stopped` 0.72
  and 0.67 ns optimistic at the slow corner, since these ports are bounded
  only by a crossing bound that ignores clock latency and the models' arcs
  count the capture register's. The top's sign-off reads the same arcs; flat
  timing meets those paths by more than 5 ns.
- The partition's insertion behind its pins comes from its views' session,
  where the pins have no driver. At the top the `clk_core` pins' slew
  (0.10 ns) adds about 0.05 ns to it by the model, and the `clk_cfg` pins'
  (0.045 ns) about 0.015 ns, so the partitions' registers end that much after
  the padding's aim.
- The proofs of the reset-value survivors follow the RTL's write and read
  conditions in their harnesses, which must change with them. The gate
  survivor's proof covers the reset that holds the partition, not the extra
  clock edges inside it; the offer survivor's needs the ring reset to come
  only with the chip reset, as the interface specification states.
- The partition's hold slack is +0.056 ns, and flat hold across the hierarchy
  +0.050 ns at the fast corner.
- The readout start check is wide in the rate, unlocked and long-prefix runs,
  where steering may move a boundary by up to W/8 a period.
- The latency check sees only the pair that places an empty bond's boundary;
  a delay between the aligner and the bank alone is caught by the RTL's
  assertion, not at the ports.
- The partition's assertions start only once their domain has been in reset
  at a clock edge, through a flag that exists in simulation only.

## Building

The tools are the machine's synthesis, place-and-route, simulation and
equivalence tools, named in [tools/](tools/README.rst) with their versions,
the OpenROAD and KLayout open tools for pictures, the GDS merge and the strict
antenna check, Verilator, SymbiYosys for the proofs of the surviving mutants and of the
loss count's saturation,
and the installed `signoff` command, which is the project's sign-off.

| command | does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants, of the ECO partition's too, the root gate check on the RTL with its bad input, the bench's handshake checks on their bad inputs, the partition through global placement with its equivalence proof and floorplan checks, and the early sign-off of both levels |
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
`signoff run signoff/NAME.toml --release` on each of the four
configurations, one at a time (release 1.1 is judged by the two without
`_eco1`, releases 1.2 to 1.4 by the two with it). `build/` holds every result and is never
committed. Continuous integration runs `.ci/run`, which calls `make ci`.
