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

Figures come from the build of commit ed94e2a and its whole sign-off (run 7
in the runs table). The clean `make signoff` of run 8, from commit 351cb32,
rebuilt byte-identical layouts and gave the same verdicts. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and 0.3 ns
setup uncertainty, and hold at the fast corner as well.

| target | limit | measured | from |
|---|---|---|---|
| setup slack, every mode and corner | >= 0 | +1.34 ns partition, +1.11 ns top | sign-off slack, run 7 |
| hold slack, every mode and corner | >= 0 | +0.080 ns partition, +0.141 ns top | sign-off slack, run 7 |
| flat setup and hold across the hierarchy | >= 0 | +1.08 / +0.086 ns (func), +1.42 / +0.086 ns (shift) | `make checks`, run 7 |
| recovery and removal, 14 reset networks, func | >= 0 | recovery +4.62 ns, removal +0.26 ns worst | `make checks`, run 7 |
| recovery and removal, 14 reset networks, shift | >= 0 | recovery +21.3 ns, removal +0.48 ns worst | `make checks`, run 7 |
| insertion, `clk_smpN` and `clk_cfg` | <= 4.6 ns | 1.51 to 1.72 ns, 3.04 ns | `make checks`, run 7 |
| insertion, `clk_core` | <= 2.7 ns | 2.56 ns | `make checks`, run 7 |
| skew in every domain, both levels | <= 0.6 ns | 0.52 ns worst (`clk_core`) | `make checks`, run 7 |
| sample, output, ready, ring, power-manager budgets | as specified | met | sign-off slack and sdc, run 7 |
| partition utilization | 54% | 53.5% | `make checks`, run 7 |
| plain channels between partitions | <= 40 um | 39.84 um | `make checks`, run 7 |
| static IR drop, partition | <= 2.0% | 0.09% | sign-off ir, run 7 |
| static IR drop, top | <= 1.0% | 0.08% | sign-off ir, run 7 |
| static IR drop, both levels | <= 3% | 0.16% | `make checks`, run 7 |
| readout of one bonded symbol | <= 512 cycles | 512 (RTL and routed netlist) | bench and gate-level workload run, run 8 |
| restart to rejoin | <= 4 symbols | 4 (RTL and routed netlist) | bench and gate-level workload run, run 8 |
| DRC and LVS | clean | clean, both levels (top DRC on the main rules) | sign-off drc, lvs, run 7 |
| antenna rules across the partitions' edges | clean | no marker (strict copy of the kit's deck) | `make checks`, run 7 |
| mutants caught, all modules | >= 85% | 86.7% partition, 80% top | sign-off mutants, run 7 |
| line and branch coverage | >= 90% | 99.1% and 95.9% partition, 99.3% and 97.0% top | sign-off coverage, run 7 |
| cells, partition and top (synthesis) | about 16,000 and 11,500 | 16,016 and 12,248 | synthesis |

## Status

The RTL is frozen at commit da0d470: the last change opened the root clock
gates during chip reset and started the partition's assertions after their
domain's reset, for the gate-level runs from random start states. Later
commits change the bench, the flow, the checks and the documents only.

What is closed and open at this commit:

- Closed: the specification, interface and review table; the reference model,
  the whole RTL and the self-checking bench; constraints by level and mode;
  the flow through placement, clock trees, routing and GDS at both levels,
  with the top's clock trunks on Metal5 and their drops on TopMetal1; the
  partition's views; the CI checks; the project's own checks, which all pass.
- `sync_channel` is signed off: its whole sign-off gives `SIGNOFF PASS`
  (runs 7 and 8).
- `ditchling_sync` is not signed off: `SIGNOFF OPEN`, with every check passed
  but mutants, where the bench catches 24 of 30 against the bar of 85%
  (26). The six left change nothing that a run with `test_mode` low can see;
  [signoff/pending](signoff/pending) gives each cause.
- Also listed as open: the locked limits plan 32,000 and 23,000 cells for the
  two levels, twice the requirements' estimates, so the size check's bound is
  looser than intended (`planned-cells`).

Known weaknesses, found in testing and review and not yet mended:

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
- The top's clock tree has little margin (`clk_core` 2.56 ns of 2.7, skew
  0.52 ns of 0.6) and moves with the placement: a change of four gates once
  took `clk_core` from 2.30 to 3.04 ns until the trunk buffers were spaced
  closer.
- The partition's assertions start only once their domain has been in reset
  at a clock edge, through a flag that exists in simulation only; a domain
  that never sees its reset is not checked by them.

## Building

The tools are the machine's synthesis, place-and-route, simulation and
equivalence tools, named in [tools/](tools/README.rst) with their versions,
the OpenROAD and KLayout open tools for pictures, the GDS merge and the strict
antenna check, Verilator,
and the installed `signoff` command, which is the project's sign-off.

| command | does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants, the partition through global placement with its equivalence proof and floorplan checks, and the early sign-off of both levels |
| `make synth` | synthesis of both levels |
| `make place` | both levels through global placement |
| `make gds` | both levels to GDS, with the partition's views |
| `make handoff` | the hand-off views of both levels in build/handoff: GDS, LEF, Liberty at three corners, netlist, SPEF, constraints |
| `make checks` | the project's own checks: utilization, reset report, flat timing, clock insertion and skew, scan shift, unknowns after reset, IR split, strict antenna rules on the top GDS (about 20 minutes) |
| `make signoff` | every level from a clean build to GDS, then the whole sign-off of each level and the checks |

`build/` holds every result and is never committed. Continuous integration
runs `.ci/run`, which calls `make ci`.
