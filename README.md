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

The picture (drawn by `make picture-routed`) shows the routed base of run
29, whose final database run 30 repeated byte for byte, release 1.2's
layout with the decap cells: the eight SRAMs in four rows
on the west side, each lane's memory logic and read registers along its
row's pins, the Farrow and rotator stages between the rows and the east
column, the combiner and command port in the east column, and the empty
keep-out for the process monitor at the north-east corner. The density
fill is drawn only into the GDS and is not shown.

## Status

Release 1.1 (below) is the released, signed-off layout. Release 1.2, the
block filled to the kit's density rules with the decap cells, was built
by run 30 (record R21), one `make signoff SIGNOFF_ARGS=--record CORES=8`
from a clean clone of commit d7f77a4 with an empty build folder and an
empty HOME, and is not released: with the density rules on, sign-off
passes every check on both revisions but TM2.c (TopMetal2 density),
which the block cannot meet because TopMetal2 is the chip's, so both
read `SIGNOFF OPEN` and `--release` fails on that rule alone. Run 30's
placed, routed and final databases of both revisions and their fill
equal those of run 29 (record R20) byte for byte, and so do its sign-off
figures. Run 32 (record R22) built release 1.2 again by the same command
from a clean clone of commit 50e3af2, whose stage inputs are d7f77a4's,
on a new machine: its placed and routed databases hash as run 30's and
its sign-off figures are run 30's. A make from the main checkout on the
same build folder removed and redrew the ECO revision's fill during that
revision's sign-off, so its `drc` and `lvs` and its own layout checks
were run again on the redrawn fill, which equals the first round's
(record R22).

The hand-off views of both revisions of release 1.2 were written from run
32's final databases with the scripts of commit 8a880c9 (`make handoff`,
`make handoff-eco`). Their LEF leaves the process monitor's keep-out to
the chip: no obstruction on any layer up to Metal3 over it and a
footprint (OVERLAP shapes) without it, while Metal4, Metal5 and TopMetal1
stay blocked (integration notes, sections 1 and 5.1). `make
handoff-check` and `make handoff-check-eco` read both back within
tolerance at every corner, 358 port figures each, and fail as they must
on both bad inputs, one of them the LEF as it was before. Release 1.1's
views, as commit fcc2502 writes them, block the keep-out to the chip and
were not written again.

Release 1.1 is commit fcc2502: release 1.0's design with a clock tree
sized for power. Both revisions are **signed off** on run 24, one `make
signoff SIGNOFF_ARGS=--record CORES=8` from a clean clone of that commit
with an empty build folder and an empty HOME (record R12).

- The base at 133.3 MHz: `SIGNOFF PASS whitchurch_fdc` (28 checks passed,
  none open), 113.5 mW on the workload against the goal of 120 mW.
- The ECO revision at 137.9 MHz: `SIGNOFF PASS whitchurch_fdc_eco` (29
  checks passed, none open), 117.4 mW against the goal of 124 mW. Two
  rounds of `flow/hooks/eco_round.tcl` at 7.25 ns on the routed base
  resized seven cells and moved five, and added none (0.01% of instances
  and 0.00% of area against the caps of 4% and 2%); `frozen` and `equiv`
  passed against the base.
- The first ECO round alone: built again on run 24's base by `make signoff-eco-round1`, `SIGNOFF PASS
  whitchurch_fdc_eco_round1` (29 checks, +0.144 ns of setup at 7.25 ns,
  six cells resized and four moved); the second is the revision above.
  The make command exited with status 0 after 4 h 19 min.

Every own layout check passed on both revisions. With the release bars,
`signoff run --release` on run 24's databases gave `SIGNOFF PASS
whitchurch_fdc` (29 checks) and `SIGNOFF PASS whitchurch_fdc_eco` (30
checks, `record` compared with `runs/signoff.csv` in both). `make
handoff` and `make handoff-eco` wrote both revisions' views, and `make
handoff-check` and `make handoff-check-eco` read them back within
tolerance at every corner (nearest `rsp_tdata[6]`, 0.155 against
0.200 ns). `make clock-latency` and `make clock-latency-eco` wrote the
latency table of the integration notes (section 2); the two revisions
agree within 1 ps.

Release 1.0 stays named and buildable at commit 4d97b1b (below).

Commit fd67fa5 adds decap cells to release 1.1's layout: 36,834 cells that
hold 1.2 nF beside the clock network, placed before detailed routing and
kept by every later stage (specification, section 9.4; record R13). Run 25
built both revisions with its scripts, starting from run 24's global routes
(the change reaches no earlier stage), by `make close` and `make signoff
SIGNOFF_ARGS=--record CORES=8`. Its base gave `SIGNOFF PASS whitchurch_fdc`
(28 checks, +0.330 ns, 113.5 mW, DRC and LVS clean) and its ECO revision
`SIGNOFF PASS whitchurch_fdc_eco` (29 checks, +0.177 ns at 7.25 ns,
117.4 mW, seven cells resized and two moved, 0.01% and 0.00% against the
caps). Its first ECO round alone gave `SIGNOFF PASS
whitchurch_fdc_eco_round1` (29 checks, +0.072 ns, five cells resized
and one moved). `make handoff`, `make handoff-eco` and both read-back
checks passed on run 25's layouts. `runs/signoff.csv` holds run 29's
figures (written by its `--record`, with the density rules on), which
run 30's `--record` wrote again unchanged. Run 25's stand in it at commit
4b55c14 and run 24's at commit 2f867cc.

Targets against measured results follow. Both columns are sign-off's
figures from run 24 at commit fcc2502 (record R12 gives the detail).
Release 1.2's figures are in its own section below.

| Target | Limit | Base, 133.3 MHz (run 24) | ECO revision, 137.9 MHz (run 24) | State |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS (28 checks) | PASS (29 checks) | met |
| Throughput | >= 133.3 / 137.9 MS/s | 133.33 MS/s | 137.93 MS/s | met |
| Output latency | 7 cycles, read-to-output <= 18 | 7 cycles (bench) | 7 cycles | met |
| Bench, coverage, mutants | pass, >= 90% lines and branches | pass; lines 99.4%, branches 99.0%; mutants 93% and 95% | pass | met |
| Placed setup slack, slow, 7.5 ns | about -0.375 ns or better | -0.111 ns (runs 18 and 20) | -- | met |
| Setup, both modes, every corner | >= 0 | +0.310 ns (func, slow) | +0.157 ns (func, slow, 7.25 ns) | met |
| Hold, both modes, every corner | >= 0 | +0.031 ns (func, fast) | +0.031 ns | met |
| Slew, load, fanout, port buffers | Liberty and SDC limits | 0 pins over | 0 pins over | met |
| Clocks | clock-pin slew, port-register skew | clock-pin slew 86 ps (typical), port skew 0.20 ns, skew 0.73 ns | the same | met |
| Crossings | every crossing listed | pass | pass | met |
| Workload power (goal) | <= 120 / 124 mW | 113.5 mW | 117.4 mW | met |
| Static IR drop | <= 3% per rail | 0.07% (0.85 mV) | 0.07% | met |
| DRC (main rules), LVS, antennas, routing | clean | clean | clean | met |
| Equivalence, structure, gate-level bench | pass | pass | pass; frozen passes | met |
| ECO caps | <= 4% of instances, <= 2% of area | -- | 0.01%, 0.00% (7 resized, 5 moved) | met |
| Starting utilization | 52 +- 1% | 51.95% (floorplan check, CI at 4d97b1b) | same outline | met |
| Outline | 3:2, long edges north and south; die 4.20e6 to 4.29e6 um2 | 2,525.76 x 1,685.88 um, 4.258e6 um2 | the same | met |
| Keep-out | no cells, no Metal1 to Metal3 | 0 cells, 0 shapes (database and GDS) | the same | met |
| TopMetal2 | nothing drawn | 0 shapes | 0 shapes | met |
| Scan | 8 chains, 6 + 2, within 10% | 1,191 to 1,192 and 606 flops; flush passes on the final netlist | the same | met |
| Four-state | no control output unknown after reset | pass, RTL and final netlist | pass | met |
| Cells | <= 64,000 x 1.5 | 75,039 logic cells (84,294 with buffers and ties) | the same | met |

Closed: the specification, interface and review (`doc/`), the RTL of every
unit at full size (frozen at commit 60571bf), the reference model and its
cases, the twelve-run testbench with the port-edge check and the
`livereset` run, the SBY proofs of the accumulator adders, the modular
apply compare and the three surviving mutants, constraints for `func` and
`shift`, the floorplan, macro, pin, keep-out, region, grid and scan hooks,
the clock tree sized for power with the SRAM clocks on the register tree,
routing, the repair stage and closing timing rounds on extracted wires,
the ECO rounds, the hand-off views with their read-back check, the clock
latency table, and the project's own checks (scan flush, four-state,
routed floorplan and keep-out, TopMetal2, ECO caps).

Open: on release 1.1, nothing that sign-off or its release bars judge.
With the density rules on (release 1.2), TM2.c stands in
`signoff/pending`. Not closed: the tree's skew (0.75 ns against release
1.0's 0.44 ns; the rebalanced tree, signed off in run 31, cut it to
0.60 ns but lost 0.019 ns of setup and was not adopted), and the droop
in the tiles that have no room for decap cells (design review, DR-22). The weaknesses below are known and stay listed.

## Release 1.2 (built, not signed off)

Release 1.2 fills the block to the kit's density rules inside its outline
and ships the decap cells, with the hook's tile rule (specification,
sections 9.4 and 9.6; records R14, R18, R20 and R21). The fill is drawn into
each revision's GDS by `scripts/fill.py` after its final database (`make
fill`, `make fill-eco`), clear of the clock nets and of the nets within
0.5 ns of setup at 7.25 ns, and no two pieces stand closer than the kit's
filler space. Sign-off extracts its parasitics from the database, which
holds no fill, so **sign-off does not time the fill**: `make
fill-timing`, run for each revision by `make signoff`, extracts the filled
layout with the fill as grounded metal and times both modes at every
corner, and fails on a negative slack. The ECO rounds time the base on
its filled wires. Sign-off's `drc` runs with the density rules on. Its
TM2.c (TopMetal2 at least 25%) cannot pass on a block that draws nothing
on TopMetal2, which belongs to the chip, so that one rule stands in
`signoff/pending`.

Run 30 (record R21) is `make signoff SIGNOFF_ARGS=--record CORES=8` from
a clean clone of commit d7f77a4 with an empty build folder and an empty
HOME. It repeated run 29 (record R20), which had been built from two
commits, in its placed, routed and final databases and in every
sign-off figure. The table below sets release 1.1 against it. Densities are `make density-windows`
figures (global, and lowest 800 um window), whose globals equal the kit
deck's. Setup is at the slow corner in `func`, at 7.5 ns for the base and
7.25 ns for the ECO revision.

| Figure | Release 1.1 (run 24, fcc2502) | Release 1.2 base (run 30, d7f77a4) | Release 1.2 ECO revision (run 30, d7f77a4) |
|---|---|---|---|
| Decap cells | none | 55,845 cells, 1.817 nF | the same |
| Activ, GatPoly (%) | 29.5 / 24.5, 17.9 / 15.2 | 37.0 / 30.5, 20.3 / 17.3 | 37.0 / 30.5, 20.3 / 17.3 |
| Metal1, Metal2, Metal3 (%) | 25.1 / 19.2, 12.7 / 6.9, 17.4 / 10.3 | 38.0 / 30.6, 38.4 / 30.1, 36.5 / 29.0 | 38.0 / 30.6, 38.4 / 30.1, 36.5 / 29.0 |
| Metal4, Metal5 (%) | 11.3 / 2.8, 11.4 / 3.3 | 37.3 / 26.3, 36.7 / 28.9 | 37.3 / 26.3, 36.7 / 28.9 |
| TopMetal1, TopMetal2 (%) | 13.5 / 13.4, 0 | 41.7 / 39.7, 0 (TM2.c pending) | 41.7 / 39.7, 0 (TM2.c pending) |
| Setup without fill (sign-off) | +0.310 / +0.157 ns | +0.322 ns | +0.186 ns |
| Setup with grounded fill (own) | not timed | +0.250 ns | +0.122 ns |
| Hold, fast, without / with fill | +0.031 ns | +0.031 / +0.035 ns | +0.031 / +0.035 ns |
| Workload power (goal 120 / 124 mW) | 113.5 / 117.4 mW | 113.5 mW | 117.4 mW |
| Static IR drop, worst rail | 0.07% | 0.12% | 0.13% |
| Clock skew, slow | 0.733 ns | 0.746 ns | 0.747 ns |
| Placed instances | 96,469 | 96,442 | 96,442 |
| ECO changes (caps 4% and 2%) | 7 resized, 5 moved | -- | 5 resized, 5 moved (0.01%, 0.00%) |
| First ECO round alone | +0.144 ns, PASS | -- | +0.186 ns (filled +0.122), SIGNOFF OPEN (28 passed, TM2.c only) |
| Sign-off verdict | PASS / PASS | SIGNOFF OPEN (27 passed, TM2.c only) | SIGNOFF OPEN (28 passed, TM2.c only) |
| `--release` | PASS / PASS | SIGNOFF FAIL (28 passed, TM2.c only) | SIGNOFF FAIL (29 passed, TM2.c only) |
| Extra DRC rules | every part clean | every part clean (run 29's GDS, equal fill, record R21) | every part clean (run 29's GDS, record R21) |

Every own layout check passed on both revisions (scan flush, four-state,
routed floorplan and keep-out, TopMetal2, decap, ECO caps, fill timing),
and the labelled bad-input calls of `make fill-timing`, `make eco-caps`
and `make handoff-check` failed as they must. The views of both
revisions, with the filled GDS and the filled SPEF beside the plain one,
are those of run 32 described above. `make clock-latency` gave the
base's latency table in runs 30 and 32: `clk_core` registers arrive
between 2.214 and 2.966 ns at the slow corner (mean 2.504 ns).

The kit's extra rules ran on run 26's filled GDS files (the same fill
before the fix) and found the fill's own pieces too close together on
Metal2 to Metal5 and TopMetal1 (MnFil.b, TM1Fil.b), which the main rules
do not hold. Every front-end part passed. The fix takes out the smaller
piece of each such pair, which the script's own Euclidean check finds in
the same numbers as the deck (133 on Metal2, 440 on TopMetal1), and
stops if one is left (record R20, section 4). On run 29's filled GDS
files of both revisions, whose fill boxes and final databases run 30
repeated, every part of the extra rules found nothing, MnFil.b and
TM1Fil.b included (record R21, section 3).

## Release 1.1

Release 1.1 is release 1.0 with its clock tree sized for power. The logic,
outline, pins and macro placement are release 1.0's. The base is rebuilt
from the same synthesized netlist (84,294 cells) and the ECO revision is
made again by its rounds on the new base. The tree builder had been given
no buffer list and put `sg13g2_buf_16` on every node: 2,228 of them and
433 dummy loads drew 49.7 of the workload's 141.6 mW. The tree is now built
of `sg13g2_buf_4` leaves and `sg13g2_buf_8` nodes with a buffer every
200 um and no dummy loads (specification, section 9.5; record R10). Each
revision's configuration carries a power goal: at most 120 mW for the
base and 124 mW for the ECO revision. The ECO rounds now size a cell only
where the larger cell fits in its row, after run 22's first round had
lost 0.169 ns to a cell that legalization moved three rows (record R12).

The table below sets release 1.0 against release 1.1. Release 1.0's
figures are sign-off's from run 20 at commit 4d97b1b (run 21 at e2d02e2
repeated its power exactly), and release 1.1's are sign-off's from run 24
at commit fcc2502.

| Figure | Base 1.0 | Base 1.1 | ECO 1.0 | ECO 1.1 |
|---|---|---|---|---|
| Workload power (goal 120 / 124 mW) | 141.6 mW | 113.5 mW | 146.4 mW | 117.4 mW |
| Clock tree power | 49.7 mW | 22.2 mW | -- | 22.9 mW |
| Setup, func, slow | +0.373 ns (7.5 ns) | +0.310 ns | +0.150 ns (7.25 ns) | +0.157 ns |
| Hold, func, fast | +0.031 ns | +0.031 ns | +0.031 ns | +0.031 ns |
| Clock latency, slow | 2.55 ns | 2.48 ns | 2.55 ns | 2.48 ns |
| Clock skew, slow | 0.44 ns | 0.73 ns | 0.44 ns | 0.73 ns |
| Clock-pin slew, typical | 64 ps | 86 ps | 64 ps | 86 ps |
| Cell area | 1.496 mm2 | 1.429 mm2 | 1.496 mm2 | 1.429 mm2 |
| Placed instances | -- | 96,469 | -- | 96,469 |
| ECO changes (caps 4% / 2%) | -- | -- | 3 resized, 0.00% / 0.00% | 7 resized, 5 moved, 0.01% / 0.00% |

The release consists of the items in the table below. Layouts and views
are not committed: `make signoff`, `make handoff` and `make handoff-eco`
rebuild them from the release commit.

| Item | Made by | Result |
|---|---|---|
| Base GDS, 133.3 MHz | `make signoff` (`build/flow/results/ihp-sg13g2/whitchurch_fdc/base/6_final.gds`) | SIGNOFF PASS (28), `--release` PASS (29) |
| ECO revision GDS, 137.9 MHz | `make signoff` (`.../whitchurch_fdc/eco/6_final.gds`) | SIGNOFF PASS (29), `--release` PASS (30), caps 0.01% / 0.00% |
| Hand-off views of each revision: GDS, LEF, Liberty and SPEF at slow, typical and fast, netlist, SDC for `func` and `shift` | `make handoff`, `make handoff-eco` (`build/handoff/base`, `build/handoff/eco`) | read back by `make handoff-check` and `make handoff-check-eco`, every corner |
| Clock latency of each revision at each corner | `make clock-latency`, `make clock-latency-eco` | integration notes, section 2 |
| Sign-off figures of the three designs | `runs/signoff.csv` at fcc2502 | written by run 24's `--record` |
| Documents | `doc/` (specification, interface, integration notes, design review), `runs/` | -- |

The findings of the release 1.0 review each have their run in records R11
to R13. The kit's extra DRC rules passed in every part on run 22's base
GDS and on both of run 24's GDS files, the release's, where LU.c and
LU.c1 took 269 and 278 minutes (record R12, section 3). The latency table is in the integration notes. The ECO rounds'
rerouted-net counts come from untouched clock nets whose pin access the
router switches back and forth. The platform's metal fill costs the base
0.086 ns and the ECO revision 0.055 ns; the ECO revision's setup is used
up at about 7.5% more net capacitance, so the chip's fill is limited to
7%. A
decap trial did not go into the release (decap cells came later, in run
25), and `make eco-caps` labels its bad-input run.

The skew grew with the smaller cells, from 0.44 to 0.73 ns. It cost the
base 0.063 ns of setup margin for 28.1 mW (20%) of power. A study of the
tree at the tree stage and global route found its cause in the tree
builder's delay chains, its equal-count splits and registers on bottom
nodes; a rebalancing step cut the estimated spread from 0.77 to 0.53 ns
for 0.3 mW, but it was not routed in detail and is not in the release
(record R12, section 5).

## Release 1.0

Release 1.0 is commit 4d97b1b, built and signed off by run 20 (record R09),
one `make signoff SIGNOFF_ARGS=--record CORES=8` from a clean clone of that
commit with an empty build folder and an empty HOME, which exited with
status 0 after 2 h 19 min. Its base passed with 28 checks and its ECO
revision with 29 (two rounds resized three cells, 0.00% of instances and
of area), and the first round alone, built again at commit 893b977,
passed with 30 checks (+0.144 ns at 7.25 ns). `signoff run --release` on
run 20's databases passed on both revisions (29 and 30 checks), and the
hand-off views of both were read back within tolerance at every corner.
Run 20's placed, routed and final databases repeated those of run 19 byte
for byte.

Later commits change the clock tree (release 1.1). The release 1.0
items are those of the table below, rebuilt from the release commit.

| Item | Made by | Result |
|---|---|---|
| Base GDS, 133.3 MHz | `make signoff` (`build/flow/results/ihp-sg13g2/whitchurch_fdc/base/6_final.gds`) | SIGNOFF PASS (28), `--release` PASS (29) |
| ECO revision GDS, 137.9 MHz | `make signoff` (`.../whitchurch_fdc/eco/6_final.gds`) | SIGNOFF PASS (29), `--release` PASS (30), caps 0.00% / 0.00% |
| Hand-off views of each revision: GDS, LEF, Liberty and SPEF at slow, typical and fast, netlist, SDC for `func` and `shift` | `make handoff`, `make handoff-eco` (`build/handoff/base`, `build/handoff/eco`) | read back by `make handoff-check` and `make handoff-check-eco`, every corner |
| Sign-off figures of both revisions | `runs/signoff.csv` at 4d97b1b | written by run 20's `--record` |

## Known weaknesses

- The static IR drop assumes feed points at every crossing of a TopMetal2
  grid (east to west, 100.8 um per net) with the block's TopMetal1 straps,
  as the integration notes state; the chip's own drop adds to it.
- The DRC's extra rules are left out of sign-off, as a release does for a
  block of this size. Run by `signoff run --only drc` with
  `decks.extra_rules = true` in a configuration outside the repository,
  all six parts passed on run 22's base GDS and on run 24's base and ECO
  GDS files, LU.c and LU.c1 after 224 to 278 minutes (records R11 and
  R12). On run 26's filled GDS files, which carry the decap cells, every
  front-end part passed, and the metal part failed the fill's own spacing
  rules (MnFil.b on Metal2 to Metal5, TM1Fil.b on TopMetal1), which the
  main rules do not hold. `scripts/fill.py` now takes out one piece of
  each such pair and stops if one is left (record R20, section 4, design
  review DR-35). With the fixed fill, every part passed on run 29's
  filled GDS files of both revisions (record R21, section 3).
- The decap cells hold 1.2 nF, sized to the clock network's own charge
  of 0.14 nC a cycle at 10% droop. `make droop` estimates the droop in
  each 40 um tile: on run 25's base 999 of 1,651 tiles are over 10%, and
  14.5% over the whole block (design review, DR-22). The decap hook now
  adds cells to such tiles, 0.617 nF more on run 25's global routes, and
  774 tiles stay over 10% for lack of room (record R18). Run 29 carried
  the tile rule through sign-off (55,845 cells, 1.817 nF): every check
  but TM2.c passed, M1.b included, and the ECO rounds found room for
  their changes. On its routed base the estimate finds 805 tiles over
  10%, and 11.0% over the whole block (record R21, section 4).
- The first ECO round alone lost 0.075 ns in routing on run 25 because
  the round left a buffer one row off after taking back a trial move
  (record R15). The round now sets orientation before location and stops
  if a cell outside its edits changed. On run 25's base the fixed round
  kept +0.148 ns after routing (own timing), and in run 26, on the filled
  wires, it read +0.124 ns both before and after routing and its sign-off
  left only TM2.c open.
- Each ECO round's detailed routing still reroutes 60 to 80 untouched
  clock nets with a non-default rule, switching their pin access (record
  R11, section 3); the round's timing after routing is judged on the
  extracted wires, not held.
- The fill is timed by the project, not by sign-off, whose extraction
  reads the database, which holds no fill (record R14). The fill is
  extracted as grounded metal, an upper bound for floating fill, and no
  field solver checked the extraction. TM2.c cannot pass on the block
  alone and stands in `signoff/pending`, so a revision with the density
  rules on reads `SIGNOFF OPEN`. Activ has 1 point of margin over its 35%
  minimum, since active fill fits only outside the cells (design review,
  DR-34), raised to 2 points by the decap cells of the tile rule in run
  29.
- Two clean clones of one commit in different folders now give the same
  databases through the clock tree: the scan hook removed its tie cells in
  the order of their handles, which follow the heap layout, and synthesis
  wrote the clone's path into its netlist (record R16). Run 29, a third
  clean clone at another path and at 8 threads, repeated their databases
  through the clock tree (record R20, section 2). Run 30, a fourth,
  repeated run 29's routed and final databases and fill byte for byte;
  only its global-route database differed in its bytes, with equal DEF
  and route guides (record R21, section 2).
- Placement's slack repeats for the same RTL, scripts and thread count
  (run 18 and trial 18 both read -0.111 ns placed). The placed slack of runs
  13 (-0.140 ns) and 15 (-0.581 ns) differed because their scripts did; which
  of the two script changes cost the 0.44 ns was not isolated.
- The repair stage and the timing rounds time the nets they change on
  Steiner estimates; the closing round exists because one pass left a few
  picoseconds of miss on rerouted nets. The ECO rounds keep 0.15 ns of
  margin for the same reason.
- Release 1.1's tree has 0.73 ns of skew at the slow corner (run 24),
  against release 1.0's 0.44 ns, and costs 0.063 ns of the base's setup
  margin. The tree builder's delay chains ahead of the small gated
  branches, its equal-count splits and registers on bottom nodes cause
  it. A rebalancing step after the builder (`flow/hooks/cts_rebalance.tcl`)
  was routed in run 27: it cut `clk_core`'s spread to 0.59 ns but lost
  0.029 ns of setup and widened `clk_cfg`'s spread from 0.38 to 0.52 ns,
  so it stays switched off (record R19). Run 31 carried it through
  sign-off on run 30's placement: skew 0.603 ns against 0.746, setup
  +0.303 ns against +0.322 (filled +0.239 against +0.250), port-register
  skew 0.306 ns against 0.204, 0.2 mW more. Its worst path loses in the
  data path that the repair built, not in the clock (record R21,
  section 5).
- Release 1.0's clock skew across the register tree is 0.44 ns (run 19), most of it
  inside the ungated branch along the macro rows and inside each lane's
  path branch, and lane 1's accumulator branch arrives about 0.25 ns after
  its path branch; the gated branches were not balanced (record R08,
  section 4).
  `clock_tree_synthesis -balance_levels` stopped in the project's SRAM
  clock hook, which expects the stock leaf names.
- The scheduler's hold register in each bank still loads from the single
  `read_capture` flop (64 enables); only the read register's enables were
  split by byte.
- Three mutants survive the mutation run (`fdc_apply_compare.sv:65`,
  `fdc_read_sched.sv:139` and `:150`), whose own proof gives up on them.
  SBY proofs show each equal to the design at its unit's ports
  (`formal/apply_target`, `formal/read_fetch`, `formal/read_pending`), under
  conditions proved on the neighbours: on the whole design for the apply
  count, with the config period at least two core periods, and on the lane
  and the apply compare for the scheduler (`formal/read_sched_inputs`).
  Sign-off still counts them as survivors. A fourth, in the ECO
  revision's draw (`fdc_read_byte.sv:27`, the capture of one byte of lane
  3's even read register inverted), survived run 20's sign-off of that
  revision. The `traffic` test kills it since commit d6ff83b (record R09,
  section 6).
- The bench is at sign-off's limit of 12 runs, so the `livereset` run took
  the place of the second seed of `resets`.
- The hand-off timing views are a late and an early Liberty at each
  corner with sign-off's 5% derates inside, so the chip's timer must read
  both (`read_liberty -max` and `-min`) and must not derate the block's
  arcs again (integration notes section 5.2). A timer that reads the late
  view alone takes the earliest change of `cmd_tready` 0.96 ns later than
  sign-off's at the slow corner (release 1.2's base, run 32).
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
From a clean clone with an empty HOME it passed in 18 minutes on 8 cores at
commit 4d97b1b, beside the release build on 8 more, in 19 minutes at
commit b5e86a4, in 25 minutes at commit e65a436 beside two sign-off
runs, and in 32 minutes at commit 0329bd8 beside two sign-off runs and
two flow runs. Later commits change only the tree stage's hook list and
settings (a hook left off), which CI does not run, and documents.

`make signoff` rebuilds everything from a clean checkout: the base through
the repair stage and two closing timing rounds to GDS (2 h 41 min of flow
on 8 cores in run 30) and its fill (`make fill`, about 6 minutes), then,
side by side, the base's own layout checks and
whole `signoff run` (about 27 minutes) and the ECO revision (two ECO rounds
on the routed base, about 26 minutes, and its fill). Then three jobs run
side by side: the ECO revision's layout checks with `FINAL` naming its
results, which include `make fill-timing` on the filled wires, and the
caps check `make eco-caps`; its own `signoff run`; and `make
signoff-eco-round1`, which builds and signs off the first ECO round
alone. Run 30 took 4 h 15 min in all. `SIGNOFF_ARGS=--record`
passes `--record` to every sign-off run. Its
failures are the next work. `make handoff` writes the base's hand-off views
(the filled GDS, LEF, late and early Liberty, plain and filled SPEF for each corner, netlist, an SDC for each mode)
to `build/handoff/base`, and `make handoff-eco` those of the ECO revision
to `build/handoff/eco`; `make handoff-check` and `make handoff-check-eco`
read them back against sign-off's port timing (integration notes, section
5), and `make clock-latency` and `make clock-latency-eco` write each
revision's clock latency at every corner on the hand-off wires
(integration notes, section 2). `make decap-cap` measures the decap
cells' capacitance with ngspice, and `make droop` estimates the supply
droop at a clock edge in each 40 um tile of the final base. `scripts/power_breakdown.py` splits a
sign-off power run's `power/instances.tsv` by group and by unit. `make formal` runs the SBY proofs, each with a check task that must
fail on a bad input. `make checks-fail` shows each own check failing on a
defect made for it. Flow stages rerun only when the content of their
inputs changes; set `CORES` to pin the thread count (default 8), and
`FLOW_DIR` and `STAMPS` to build in another folder.

## Layout

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, scan-flush and four-state benches |
| `model/` | bit-exact reference model, case generator, sine-table generator |
| `tests/cases/` | the bench's cases, written by the model, and the hand-off read-back's test top |
| `formal/` | SBY proofs |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | flow settings and the Tcl hooks |
| `scripts/` | stage runner, floorplan, keep-out, TopMetal2, scan-flush, four-state and ECO caps checks, timing and clock-latency reports, feed points, hand-off views and their read-back, layout picture, decap capacitance deck, droop estimate |
| `signoff/` | sign-off configurations of both revisions and their shared part, locked limits, IR feed points (generated), pending list |
| `designs/` | the ECO revision's design description (7.25 ns clock) |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and their records |
