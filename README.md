# Whitchurch-FDC

Whitchurch-FDC is the four-input fractional-delay aligner and combiner of a
transparent satellite payload processor, in IHP SG13G2. Up to four beam copies
of one carrier arrive as 16-bit complex samples on AXI4-Stream inputs, one
sample per core cycle each. Every lane writes a 2,048-sample skew buffer (two
256x64 SRAMs), steers its reads with a 64-bit delay, rate and rate-change
accumulator, interpolates between samples with a cubic Farrow filter, rotates
the result in phase and scales it by a real gain. The four lanes are summed
into one 24-bit output stream at one sample per cycle: 133.3 MS/s at the base
clock of 133.3 MHz, 137.9 MS/s in the revision that a timing ECO makes from the same routed
database. Commands and
responses travel in-band on 32-bit streams from the payload controller, and
updates take effect at a programmed sample count.

![Routed layout](doc/images/routed.png)

The picture (drawn by `make picture-routed`) shows the routed design of run
17: the eight SRAMs in four rows on the west side, each lane's memory logic
and read registers along its row's pins, the Farrow and rotator stages
between the rows and the east column, the combiner and command port in the
east column, and the empty keep-out for the process monitor at the
north-east corner.

## Status

The base revision at 133.3 MHz is **signed off**: the whole `signoff run`
of the base at commit 8cf4f71 gave `SIGNOFF PASS whitchurch_fdc` (29
checks passed, none open) on run 17's database, and every own layout check
(`make layout-checks`) passed. Both were started by hand with the commands
of `make signoff`, because that target then still waited on the ECO stage,
which failed; it now signs off the base whether or not the ECO stage
builds. The
137.9 MHz ECO revision is **not built**: the timing round that makes it
from the frozen routed base stopped in the tools on run 17's database
(see Open below), so it has no GDS and no sign-off run.

The RTL is frozen at commit d0e974b. Run 17's base database comes from the
flow scripts as at commit f49bc5f; the later commits change only the ECO
rounds and the documents. Stages up to global routing were reused from
run 15, whose content stamps matched.

Targets against measured results follow. The sign-off figures come from
that run at commit 8cf4f71 (run 17 in `runs/runs.rst`; record R07
gives the detail, and `runs/signoff.csv` holds the base's figures).

| Target | Limit | Base, 133.3 MHz | ECO revision, 137.9 MHz | State |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | not run | base met, ECO open |
| Throughput | >= 133.3 / 137.9 MS/s | 133.33 MS/s | 137.93 MS/s (bench at 7.25 ns, CI) | met |
| Output latency | 7 cycles, read-to-output <= 18 | 7 cycles (bench) | 7 cycles | met |
| Bench, coverage, mutants | pass, >= 90% lines and branches | pass; lines 99.3%, branches 99.2%; mutants 93% and 95% | bench passes | met |
| Placed setup slack, slow, 7.5 ns | about -0.375 ns or better | -0.581 ns (run 15); -0.140 ns (run 13) | -- | open (varies) |
| Setup, both modes, every corner | >= 0 | +0.189 ns (func, slow) | -0.061 ns, 11 endpoints (base read at 7.25 ns) | base met, ECO open |
| Hold, both modes, every corner | >= 0 | +0.034 ns (func, fast) | +0.034 ns (base) | met on base |
| Slew, load, fanout, port buffers | Liberty and SDC limits | 0 pins over | -- | met on base |
| Clocks | clock slew, port-register skew | clock-pin slew 123 ps (typical), port skew 0.24 ns, skew 0.54 ns | -- | met on base |
| Static IR drop | <= 3% per rail | 0.12% (1.4 mV), 141.3 mW on the workload | -- | met on base |
| DRC (main rules), LVS, antennas, routing | clean | clean | -- | met on base |
| Equivalence, crossings, structure, gate-level bench | pass | pass | -- | met on base |
| ECO caps | <= 4% of instances, <= 2% of area | -- | not built (trial: 0.01%, 0.00%) | open |
| Starting utilization | 52 +- 1% | 52.00% (floorplan check) | same outline | met |
| Outline | 3:2, long edges north and south | die 2,523.36 x 1,682.10 um | same | met |
| Keep-out | no cells, no Metal1 to Metal3 | 0 cells, 0 shapes (database and GDS) | -- | met on base |
| TopMetal2 | nothing drawn | 0 shapes | -- | met on base |
| Scan | 8 chains, 6 + 2, within 10% | 1,180 to 1,181 and 605 to 606 flops; flush passes on the final netlist | -- | met on base |
| Four-state | no control output unknown after reset | pass, RTL and final netlist | -- | met |
| Cells | <= 64,000 x 1.5 | 74,950 logic cells (84,125 with buffers and ties) | -- | met |

Closed: the specification, interface and review (`doc/`), the RTL of every
unit at full size (frozen at d0e974b), the reference model and its cases,
the twelve-run testbench, the SBY proofs of the accumulator adders and of
the modular apply compare, constraints for `func` and `shift`, the
floorplan, macro, pin, keep-out, region, grid and scan hooks, the clock tree
with the SRAM clocks on the register tree, routing, the repair stage and
closing timing rounds on extracted wires, GDS and whole sign-off of the
base, the ECO revision's sign-off configuration, frozen table and caps
check, and the project's own checks (scan flush, four-state, routed
floorplan and keep-out, TopMetal2, ECO caps).

Open, in order:
- The 137.9 MHz ECO revision. On run 17's base the round's setup repair
  stops with a segmentation fault in the global router's dirty-net
  callback (`GlobalRouter::addDirtyNet`, from a sizing move of
  `repair_timing`); routing the nets globally first brings back RSZ-0074,
  and the round's own path sizing (`flow/hooks/upsize_paths.tcl`) reads
  -1.52 ns on the nets it re-estimates. The same round had run through on
  run 17's first base (one closing round), so the fault follows the
  database. The next step is to find which net the callback fails on, or
  to size the cells outside the router's reach. `make signoff` builds the
  base and signs it off whether or not the ECO stage fails.
- Placement slack varies between runs (below).

Known weaknesses:
- The static IR drop assumes feed points at every crossing of a TopMetal2
  grid (east to west, 100.8 um per net) with the block's TopMetal1 straps,
  as the integration notes state; the chip's own drop adds to it.
- The DRC's extra rules were run once, on run 13, where four of their six
  parts found nothing and two had not finished after an hour; later runs
  leave them out, as a release does for a block of this size. Density was
  not checked.
- Placed slack varies between runs with the same RTL: run 15 (the placement
  of runs 16 and 17) read -0.581 ns (TNS -1.40 ns) after placement, against
  run 13's -0.140 ns and the placement target of about -0.375 ns. The
  repair stages after routing close it.
- The repair stage and the timing rounds time the nets they change on
  Steiner estimates; the closing round and the second ECO round exist
  because one pass left a few picoseconds of miss on rerouted nets.
- The base closes with 0.189 ns of setup at 7.5 ns, short of the 0.3 ns
  that the plan aims for; the repair stage reached 0.31 ns on estimated
  wires.
- `flow/hooks/post_route_repair.tcl` and `flow/hooks/timing_round.tcl`
  share their net snapshot and reroute steps as copied code.
- Clock skew across the register tree is about 0.5 ns; the tree builder
  balances the gated branches coarsely.
- Three mutants survive the mutation run (`fdc_apply_compare.sv:65`,
  `fdc_read_sched.sv:139` and `:150`), whose own proof gives up on them.
  SBY proofs show each equal to the design at its unit's ports
  (`formal/apply_target`, `formal/read_fetch`, `formal/read_pending`), under
  conditions proved on the neighbours: on the whole design for the apply
  count, with the config period at least two core periods, and on the lane
  and the apply compare for the scheduler (`formal/read_sched_inputs`).
- The SDC does not limit clock-path slew, so no own clock-slew measurement
  is made; sign-off's clock check reads the slew at the typical corner.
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

It runs `signoff run --only lock,design,bench,coverage,mutants`, the bench
again at the ECO revision's 7.25 ns, the SBY proofs, the flow through placement, `signoff run --early` on the placed
database, the floorplan and scan check, the scan flush on the placed
netlist and the four-state check on the RTL, and draws the placed picture.
From a clean clone with an empty HOME it passed in 20 minutes on 8 cores at
commit 87e6b45.

`make signoff` rebuilds everything from a clean checkout: the base through
the repair stage and two closing timing rounds to GDS (about 2.5 hours of
flow on 8 cores), then, side by side, the base's own layout checks and
whole `signoff run` (about 20 minutes) and the ECO revision (two timing
rounds on the routed base, its layout checks with `FINAL` naming its
results, the caps check `make eco-caps` and its own `signoff run`). Its
failures are the next work; at present the ECO stage fails as described
above. `make handoff` writes the base's hand-off views (GDS, LEF, Liberty and
SPEF for each corner, netlist, SDC) to `build/handoff/base`, and `make
handoff-eco` those of the ECO revision to `build/handoff/eco`. The first
was run on run 17 (three corners, one session each, 8 minutes); the second
waits for the ECO revision. `make checks-fail` shows each own check failing on a
defect made for it. Flow stages rerun only when the content of their
inputs changes; set `CORES` to pin the thread count (default 8), and
`FLOW_DIR` and `STAMPS` to build in another folder.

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
| `scripts/` | stage runner, floorplan, keep-out, TopMetal2, scan-flush, four-state and ECO caps checks, timing report, feed points, hand-off views, layout picture |
| `signoff/` | sign-off configurations of both revisions and their shared part, locked limits, IR feed points (generated), pending list |
| `designs/` | the ECO revision's design description (7.25 ns clock) |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and their records |
