# Ditchling-SYNC

Ditchling-SYNC is the symbol synchronizer of a four-channel bonded OFDM
receiver for coax and powerline, in IHP SG13G2. Each channel finds its symbol
timing from the cyclic prefix (or a known preamble) at 102.4 MS/s, strips the
prefix, and the top reads the four channels out in lock-step as bonded symbols
of 1,024 samples on a 256-bit valid/ready bus at 100 MHz. The top,
`ditchling_sync`, holds four copies of the hardened partition `sync_channel`
and eight SRAM banks; each partition holds two more SRAMs.

![Routed top level](doc/images/ditchling_sync.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration in [doc/integration.rst](doc/integration.rst). Runs and their
records are in [runs/](runs/runs.rst).

## Targets and results

Figures come from the build and sign-off runs of commits c6fe279 and 4becbe0
(runs 3 to 6 in the runs table); the RTL, constraints and flow are unchanged
since, and the two builds are identical.
Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and 0.3 ns setup
uncertainty, and hold at the fast corner as well.

| target | limit | measured | from |
|---|---|---|---|
| setup slack, every mode and corner | >= 0 | +1.34 ns partition, +1.14 ns top | sign-off slack, run 4 |
| hold slack, every mode and corner | >= 0 | +0.080 ns partition, +0.103 ns top | sign-off slack, run 4 |
| flat setup and hold across the hierarchy | >= 0 | +1.11 / +0.086 ns (func), +0.78 / +0.086 ns (shift) | `make checks` |
| recovery and removal, 14 reset networks, func | >= 0 | recovery +4.48 ns, removal +0.23 ns worst | `make checks` |
| recovery and removal, 14 reset networks, shift | >= 0 | recovery +0.78 ns; removal not timed (open) | `make checks` |
| insertion, `clk_smpN` and `clk_cfg` | <= 4.6 ns | 1.46 to 1.70 ns, 2.60 ns | `make checks` |
| insertion, `clk_core` | <= 2.7 ns | 2.30 ns | `make checks` |
| skew in every domain, both levels | <= 0.6 ns | 0.47 ns worst (`clk_core`) | `make checks` |
| sample, output, ready, ring, power-manager budgets | as specified | met | sign-off slack and sdc |
| partition utilization | 54% | 53.5% | `make checks` |
| plain channels between partitions | <= 40 um | 39.84 um | `make checks` |
| static IR drop, partition | <= 2.0% | 0.09% | sign-off ir, run 4 |
| static IR drop, top | <= 1.0% | 0.08% | sign-off ir, run 4 |
| static IR drop, both levels | <= 3% | 0.17% | `make checks` |
| readout of one bonded symbol | <= 512 cycles | 512 | bench, workload run |
| restart to rejoin | <= 4 symbols | 4 | bench, workload run |
| DRC and LVS | clean | clean, both levels (top DRC on the main rules) | sign-off drc, lvs, run 4 |
| cells, partition and top (synthesis) | about 16,000 and 11,500 | 16,016 and 12,289 | synthesis |

## Status

Neither level is signed off. What is closed and open at this commit:

- Closed: the specification, interface and review table; the reference model,
  the whole RTL and the self-checking bench; constraints by level and mode;
  synthesis and the flow through placement, routing and GDS at both levels;
  the CI checks; the project's own checks.
- Open: the full pass's remaining items (a scan-test protocol for `rst_n`,
  the gate-level reset change, clock drops on TopMetal1, more mutants caught,
  RTL freeze), and the items below.

The last `make signoff`, from a clean clone of commit 4becbe0 (run 6), gave
`SIGNOFF OPEN` at both levels: the partition with 28 checks passed and
mutants open (18 of 30 caught, bar 85%), the top with 28 passed and mutants
(20 of 30), gate-level simulation from random starts and levels open. Every
other check of both levels passes, DRC and LVS included. The project's checks
pass but for removal in shift. The open items and their figures stand in
[signoff/pending](signoff/pending).

Known weaknesses, found in testing and review and not yet mended:

- With random start states, RTL assertions in `cp_strip`, `pair_fifo` and
  `timing_flywheel` fire before a gated sample domain has seen a reset edge
  (the same cause as the top's gate-level item).
- The first readout after the bond forms can start about 10 cycles late when
  the free-running boundary fell just before the placing symbol; the bench
  allows 25 cycles for that first readout only.
- The 12-cycle bound from a sample port to the bank write is asserted in
  three parts inside the RTL, not end to end, because the bench sees ports
  only.
- The bench's traffic runs use a threshold of 12/16: random data crossed the
  reset value of 8/16 about once in 20,000 to 40,000 samples.
- The restart-to-rejoin figure is 4 bonded symbols, at its limit; over twelve
  seeds it is 3 or 4.

## Building

The tools are the machine's synthesis, place-and-route, simulation and
equivalence tools, named in [tools/](tools/README.rst) with their versions,
the OpenROAD and KLayout open tools for pictures and the GDS merge, Verilator,
and the installed `signoff` command, which is the project's sign-off.

| command | does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench and mutants, the partition through global placement with its equivalence proof and floorplan checks, and the early sign-off of both levels |
| `make synth` | synthesis of both levels |
| `make place` | both levels through global placement |
| `make gds` | both levels to GDS, with the partition's views |
| `make handoff` | the hand-off views of both levels in build/handoff: GDS, LEF, Liberty at three corners, netlist, SPEF, constraints |
| `make checks` | the project's own checks: utilization, reset report, flat timing, clock insertion and skew, scan shift, unknowns after reset, IR split |
| `make signoff` | every level from a clean build to GDS, then the whole sign-off of each level and the checks |

`build/` holds every result and is never committed. Continuous integration
runs `.ci/run`, which calls `make ci`.
