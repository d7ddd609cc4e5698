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

![Routed layout](doc/images/routed.png)

The picture (drawn by `make picture-routed`) shows the routed design of run
13: the eight SRAMs in four rows on the west side, each lane's memory logic
and read registers along its row's pins, the Farrow and rotator stages
between the rows and the east column, the combiner and command port in the
east column, and the empty keep-out for the process monitor at the
north-east corner.

## Status

The design is **not signed off**. The frozen RTL has been taken through the
whole flow to GDS and through one whole `signoff run` (run 14), which passed
every check but two, `drc` and `electrical`, both listed in
`signoff/pending`. Their fixes are in the flow scripts but have not yet been
run through the whole flow. The 137.9 MHz timing ECO has not been started.

The RTL is frozen at commit d0e974b. Run 13 built the base database from
it (flow scripts as at that commit); run 14 is run 13's routed database
after the post-route repair stage of commit 5f30b36, signed off with the
configuration of commit 5e454a8. That run ended in SIGNOFF FAIL: besides
`drc` and `electrical`, its failures were rows of the pending list under
which nothing failed any more, and the list now holds only those two (the
run has not been repeated with it). `runs/signoff.csv` holds run 14's
figures.
`make signoff` at the present commit also cuts the rows beside the SRAMs,
buffers the scan inputs and extracts with the kit's nominal rules in the
repair stage, so its database differs from run 14's.

Targets against measured results follow (runs are listed in
`runs/runs.rst`, records R05 and R06 give the detail).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Throughput | >= 133.3 MS/s | 133.33 MS/s | bench `test=workload` | met |
| Output latency | 7 cycles, read-to-output <= 18 | 7 cycles (bench), read-to-output 17 by design | bench | met |
| Bench, coverage, mutants | pass, >= 90% lines and branches | pass; lines 99.3%, branches 99.2%; mutants 93% and 95% | run 14 sign-off | met |
| Placed setup slack, slow corner, 7.5 ns | about -0.375 ns or better | -0.140 ns (TNS -0.41 ns) | run 13 | met |
| Setup, both modes, every corner, extracted | >= 0 | +0.281 ns (func, slow) | run 14 sign-off | met |
| Hold, both modes, every corner, extracted | >= 0 | +0.005 ns (func, fast) | run 14 sign-off | met |
| Clocks | slew, port-register skew | clock-pin slew 106 ps (typical), port skew 0.24 ns | run 14 sign-off | met |
| Slew, load, fanout, port buffers | Liberty and SDC limits | 9 slew and 5 load pins over, 5 scan inputs without a buffer | run 14 sign-off | open |
| Static IR drop | <= 3% per rail | 0.07% (0.89 mV), 141 mW on the workload | run 14 sign-off | met |
| DRC (main rules; extra rules left out as at a release) | clean | NW.b1 at 2 places under row D | run 14 sign-off | open |
| LVS, antennas, routing | clean | clean, 0 router violations | run 14 sign-off | met |
| Equivalence, crossings, structure, gate-level bench | pass | pass | run 14 sign-off | met |
| Starting utilization | 52 +- 1% | 52.00% | run 13, floorplan check | met |
| Outline | 3:2, long edges north and south | die 2,523.36 x 1,682.10 um | run 13 | met |
| Keep-out | no cells, no Metal1 to Metal3 | 0 cells, 0 shapes (database and GDS) | run 13, routed checks | met |
| TopMetal2 | nothing drawn | 0 shapes | run 13, `check_topmetal2.py` | met |
| Scan | 8 chains, 6 + 2, within 10% | 1,180 to 1,181 and 605 to 606 flops; flush passes on the final netlist | run 13 | met |
| Four-state | no control output unknown after reset | pass, RTL and final netlist | run 13 | met |
| Cells | <= 1.5 x 64,000 | 74,950 logic cells (84,125 with buffers and ties) | run 14 sign-off | met |
| 137.9 MHz by ECO | <= 4% of instances, <= 2% of area | not run | -- | open |

Closed: the specification, interface and review (`doc/`), the RTL of every
unit at full size (frozen), the reference model and its cases, the
twelve-run testbench, the SBY proofs of the accumulator adders and of the
modular apply compare, constraints for `func` and `shift`, the floorplan,
macro, pin, keep-out, region, grid and scan hooks, the clock tree with the
SRAM clocks on the register tree, routing, the post-route repair stage,
GDS, and the project's own checks (scan flush, four-state, routed
floorplan and keep-out, TopMetal2).

Open, in order: the `drc` and `electrical` items above, through a full
`make signoff` run; then the 137.9 MHz ECO on the routed base database.

Known weaknesses:
- The static IR drop assumes feed points at every crossing of a TopMetal2
  grid (east to west, 100.8 um per net) with the block's TopMetal1 straps,
  as the integration notes state; the chip's own drop adds to it.
- The DRC's extra rules were run once, on run 13, where four of their six
  parts found nothing and two had not finished after an hour; run 14 left
  them out, as a release does for a block of this size. Density was not
  checked.
- Run 14's repair stage read sign-off's parasitics; in `make signoff` it
  extracts with the kit's nominal rules, which sign-off scales by 1.12 for
  the slow corner's capacitance.
- Placed slack varies between runs: run 15, the present scripts stopped
  after placement, reads -0.581 ns (TNS -1.40 ns) on lane 2's phase
  accumulator and lane 3's rotator term, against run 13's -0.140 ns. Run
  13's routed database closed with +0.281 ns after repair, but run 15's has
  not been routed.
- Clock skew across the register tree is 0.52 ns; the tree builder
  balances the gated branches coarsely.
- Three mutants survive (`fdc_apply_compare.sv:65`, `fdc_read_sched.sv:139`
  and `:150`). Each is argued, not proved, to change no port behaviour.
- The SDC does not limit clock-path slew, so no own clock-slew measurement
  is made; sign-off's clock check reads 106 ps at the typical corner.
- The design is one flat level, so flat timing across a hierarchy does not
  apply.

## Use

The project needs the machine's tools where they lie: OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus, SBY
with Z3, KLayout's Python module (`$PYTHON_EXE`), ImageMagick, the IHP
SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`) and the `signoff` command, which is the
project's sign-off. Only `SIGNOFF PASS` from `signoff` is signed off.

The test command, which `.ci/run` calls, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants`, the SBY
proofs, the flow through placement, `signoff run --early` on the placed
database, the floorplan and scan check, the scan flush on the placed
netlist and the four-state check on the RTL, and draws the placed picture.
From a clean clone with an empty HOME it passed in 19 minutes on 8 cores at
commit 9c981f3.

`make signoff` rebuilds everything from a clean checkout to GDS (about 75
minutes of flow on 8 cores, then about 25 minutes of sign-off), runs the
project's own layout checks (`make layout-checks`) and then the whole
`signoff run`; its failures are the next work. `make handoff` writes the
hand-off views (GDS, LEF, Liberty and SPEF for each corner, netlist, SDC)
to `build/handoff`; its script was run on run 14's database (three corners,
about 3 minutes each). `make checks-fail` shows each own
check failing on a defect made for it. Flow stages rerun only when the
content of their inputs changes; set `CORES` to pin the thread count
(default 8), and `FLOW_DIR` and `STAMPS` to build in another folder.

## Layout

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, scan-flush and four-state benches |
| `model/` | bit-exact reference model, case generator, sine-table generator |
| `tests/cases/` | the bench's cases, written by the model |
| `formal/` | SBY proofs |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | flow settings and the Tcl hooks |
| `scripts/` | stage runner, floorplan, keep-out, TopMetal2, scan-flush and four-state checks, timing report, feed points, hand-off views, layout picture |
| `signoff/` | sign-off configuration, locked limits, IR feed points (generated), pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and their records |
