# Whitchurch-FDC

Whitchurch-FDC is the four-input fractional-delay aligner and combiner of a
transparent satellite payload processor, in IHP SG13G2. Up to four beam copies
of one carrier arrive as 16-bit complex samples on AXI4-Stream inputs, one
sample per core cycle each. Every lane writes a 2,048-sample skew buffer (two
256x64 SRAMs), steers its reads with a 64-bit delay, rate and rate-change
accumulator, interpolates between samples with a cubic Farrow filter, rotates
the result in phase and scales it by a real gain. The four lanes are summed
into one 24-bit output stream at one sample per cycle: 133.3 MS/s at the base
clock of 133.3 MHz, 137.9 MS/s after the planned timing ECO. Commands and
responses travel in-band on 32-bit streams from the payload controller, and
updates take effect at a programmed sample count.

![Placed layout](doc/images/placed.png)

The picture (drawn by `make picture`) shows the placed design of run 10: the eight macros
in four rows on the west edge, each lane's memory side in a strip along its
row's pins, the Farrow and rotator stages drawn east towards the combiner in
the east column, and the keep-out for the process monitor at the north-east
corner.

## Status

The design is **not signed off**. It is at the trial-netlist stage: full-size
RTL, reference model and testbench, constraints for both modes, and a placed
database on the designed floorplan with scan chains stitched. Clock tree,
routing, GDS and the whole `signoff run` have not been run; every check that
needs them stands in `signoff/pending`. The RTL is not frozen.

Targets against measured results follow. Figures name the run that made
them (the runs table is `runs/runs.rst`) and come from commit ee0c076.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Throughput | >= 133.3 MS/s | 133.33 MS/s | bench `test=workload` | met |
| Output latency | 7 cycles, read-to-output <= 18 | 7 cycles (bench), read-to-output 17 by design | bench | met |
| Bench, coverage, mutants | all pass | pass; lines 99.3%, branches 99.2%; mutants 28 of 30 and 19 of 20 | `make function` | met |
| Placed setup slack, slow corner, 7.5 ns | within about 5% (-0.375 ns) | -0.625 ns (TNS -3.86 ns); the flow's own estimate -0.473 ns | run 10 | open, 0.25 ns short |
| Starting utilization | 52 +- 1% | 52.06% | run 10, `make check-floorplan` | met |
| Outline | 3:2, long edges north and south | die 2,514.24 x 1,674.54 um | run 10 | met |
| Keep-out | no cells, no Metal1 to Metal3 | 0 cells, 0 shapes | run 10 | met |
| Scan | 8 chains, 6 + 2, balanced within 10% | six of 1,147 to 1,148, two of 605 to 606 | run 10 | met |
| Constraints (early sign-off) | sdc, constrained, exceptions | pass | `make early`, run 10 | met |
| Cells | <= 1.5 x 64,000 | 74,706 logic cells | synthesis, run 10 | met |
| Setup and hold at 133.3 MHz, routed | no violation | not run | -- | open |
| Static IR drop | <= 3% per rail | not run | -- | open |
| DRC, LVS, antennas | clean | not run | -- | open |
| 137.9 MHz by ECO | <= 4% of instances, <= 2% of area | not run | -- | open |

Closed so far: the specification, interface and review (`doc/`), the RTL of
every unit at full size, the reference model and its cases, the testbench
with its twelve runs, the SBY proofs of the accumulator adders and of the
modular apply compare, constraints for `func` and `shift`, the floorplan,
macro, pin, keep-out, region, grid and scan hooks, and placement.

Open, in order: clock trees and post-tree repair, routing, GDS, the first
whole `signoff run`, the project's own scan-flush, four-state, clock-slew,
TopMetal2-spacing and IR checks, RTL freeze, then the 137.9 MHz ECO.

Known weaknesses:
- Placed setup slack misses its target: -0.625 ns against about -0.375 ns,
  TNS -3.86 ns, on lane 3's rotator products and accumulator, which the
  keep-out pushes furthest from their lane (run record R04). It stands in
  `signoff/pending`.
- Three mutants survive (`fdc_apply_compare.sv:65`, `fdc_read_sched.sv:139`
  and `:150`). Each is argued, not proved, to change no port behaviour.
- The placer charges each lane region with about 120,000 um2 of fixed area
  that the region does not hold (run record R02); the cause is not known.
- The design is one flat level, so flat timing across a hierarchy does not
  apply.

## Use

The project needs the machine's tools where they lie: OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, SBY with Z3,
Python 3, the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`) and the `signoff`
command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff`
is signed off.

The test command, which `.ci/run` calls, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants`, the SBY
proofs, the flow through placement, `signoff run --early` on the placed
database and the floorplan and scan check, and draws the layout picture.
From a clean clone with an empty HOME it took 26 minutes on 8 cores at
commit 769e625 and reproduced run 10's floorplan (52.06%, the same chains).
Other targets: `make cases` (regenerates `tests/cases/` from the model),
`make bench`, `make formal`, `make synth`, `make floorplan`, `make place`,
`make check-floorplan`, `make early`. Flow stages rerun only when the
content of their inputs changes. Set `CORES` to pin the thread count
(default 8).

## Layout

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `model/` | bit-exact reference model, case generator, sine-table generator |
| `tests/cases/` | the bench's cases, written by the model |
| `formal/` | SBY proofs |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | flow settings and the Tcl hooks |
| `scripts/` | floorplan check, timing report, layout picture, stage runner |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and their records |
