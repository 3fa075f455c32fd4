# Ruff-BTB

Ruff-BTB is the second-level branch target buffer of the core's front end. It
holds 4,096 entries in eight banks of ASAP7 SRAM macros and answers one fetch
address in every cycle, five cycles later. Entries evicted from the
first-level buffer, and its own victims, are packed by 4 KB code region into
64-byte lines and written to reserved ways of the last-level cache, merged
with the region's older line there. An instruction-cache miss in a spilled
region reads its line back and installs the entries again. The block is one
flat level of about 65,300 synthesized cells and 21 SRAM macros, clocked at
900 MHz (1.111 ns) by `core_clk`, with a register port on `cfg_clk`. It comes
in two speed grades on one footprint: `ruff_btb` at 900 MHz and `ruff_btb_1g`
at 1 GHz (1.000 ns), with the same RTL, outline, pins and abstract. Release 1.3
adds two event counters to each grade as a functional ECO on its released
layout, which gives the parts `ruff_btb_eco1` and `ruff_btb_1g_eco1` on the
same footprint.

![Routed layout](doc/images/ruff_btb_final.png)

The picture is the routed design of `ruff_btb`, run `scan_signoff`: the eight bank
columns along the north edge with their shared channels, the line-store and
staging pairs and the filter in the east, the routing channel under the
array, and the port strip along the south edge, where every wide interface
has its pins.

![Routed layout of the 1 GHz grade](doc/images/ruff_btb_1g_final.png)

The 1 GHz grade, run `grade_1g_signoff`: the same macros, channels and pins,
in a layout of its own.

## Status

Release 1.3 is commit `01cbd79`, and both ECO 1 parts, `ruff_btb_eco1` and
`ruff_btb_1g_eco1`, are **signed off** at it. Its release build, from one
clean checkout beside the locked files and with `build/` empty (run
`release_1_3`, [runs/release_1_3.rst](runs/release_1_3.rst)), began at commit
`ca47d13`, whose layout inputs are those of `01cbd79`, and gave:

- `make signoff ECO=1 NUM_THREADS=8 SIGNOFF_FLAGS=--record`: SIGNOFF PASS for
  `ruff_btb_eco1`, 30 checks passed, `frozen`, `lock` and `rebuilt` among
  them; the own checks passed. Its figures are committed in
  `runs/signoff.csv` (commit `fb2839d`).
- `make signoff ECO=1 GRADE=1g NUM_THREADS=8 SIGNOFF_FLAGS=--record`: SIGNOFF
  PASS for `ruff_btb_1g_eco1`, 30 checks passed; the own checks passed. Its
  figures are committed in `runs/signoff.csv` (commit `09972ae`).
- `signoff run --release` on each part, on the same build at commit
  `01cbd79`: SIGNOFF PASS with nothing open, 31 checks passed for each, and
  `record` found every figure equal to that part's rows (runs 7 and 8). The
  900 MHz part's `--release` run had passed at commit `fb2839d` as well (run
  6).

Both start databases carry release 1.2's checksums (`START PASS`), and both
ECO layouts equal those of run `eco1_chain_order` byte for byte. The figures
of both parts are in
[ECO 1 parts](#eco-1-parts-ruff_btb_eco1-and-ruff_btb_1g_eco1) below.

Release 1.2 is commit `ef4ccd7`, and both grades are **signed off** at it
([runs/release_1_2.rst](runs/release_1_2.rst)). It adds the 1 GHz grade
`ruff_btb_1g` beside the 900 MHz grade of release 1.1. From one clean
checkout of that commit, beside the locked files and with `build/` empty
(run `release_1_2`):

- `make signoff GRADE=1g NUM_THREADS=8 SIGNOFF_FLAGS=--record` gave SIGNOFF
  PASS for `ruff_btb_1g`: 29 checks passed, `lock`, `rebuilt` and the goals
  among them, and `frozen`, `antenna`, `levels`, `faults` and `record` had
  nothing to judge (`record` wrote 30 figures to `runs/signoff.csv`, equal to
  the rows there). The own checks passed on the same build.
- `make signoff NUM_THREADS=8` gave SIGNOFF PASS for `ruff_btb`: 30 checks
  passed, with `rebuilt` and `record` against release 1.1's figures. Its
  final DEF and netlist are release 1.1's byte for byte, and the own checks
  passed.
- `signoff run --release` on each build gave SIGNOFF PASS with nothing open:
  30 checks passed for each grade, `lock`, `rebuilt` and `record` among
  them, and `record` found every figure equal to that grade's rows of
  `runs/signoff.csv`.

Both layouts equal byte for byte those of runs `grade_1g_signoff` and
`rebuild_1_1` (commit `7a73722`, whose layout inputs are those of `ef4ccd7`),
so the figures below, which name those runs, hold for the release.

`signoff/pending` is empty. The released RTL and testbench are those of
release 1.2 and are locked; ECO 1 changes them only as patches in `eco/`. Release 1.1 (commit `f1a7a12`) and release 1.0 (commit `a527592`)
stay as they were released.

### `ruff_btb`, 900 MHz

The figures are those of release 1.1, which the release 1.2 rebuild repeats
(`rebuild_1_1`).

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup at SS, func | 1.111 ns, slack >= 0; release 1.1 at least +100 ps | +115.6 ps | `scan_signoff` | `49dedb5` |
| Hold at FF, func and shift | slack >= 0; the block keeps +5 ps for the parent | +9.8 ps | `scan_signoff` | `49dedb5` |
| Lookup latency | at most 5 cycles | 5 (`lookup_latency_cycles`) | bench `workload` in `scan_signoff` | `49dedb5` |
| Lookups per cycle | 1.0 | 1.0 | bench `workload` in `scan_signoff` | `49dedb5` |
| Evictions per cycle | at least 0.5 | 0.960 | bench `workload` in `scan_signoff` | `49dedb5` |
| Region restored after single displacements | 12 of 12 | 12 (`region_entries_restored`) | bench `installs` in `scan_signoff` | `49dedb5` |
| Lookup slack, every bank, SS | >= 0; release 1.1 at least 200 ps | 250.5 to 345.9 ps | `scan_signoff`, `make own-checks` | `49dedb5` |
| Cells | about 50,000 as placed, ceiling 100,000 | 65,615 synthesized, 78,568 placed | `scan_signoff` | `49dedb5` |
| Hold cells on scan links | release 1.1 at most 1,500 | 35 | `scan_signoff`, `make cell-census` | `49dedb5` |
| Workload power at TT | release 1.1 not above release 1.0 | 113.5 mW | `scan_signoff` | `49dedb5` |
| Utilization | 48% at RTL freeze | 50.38% | `scan_signoff` | `49dedb5` |
| Outline | about 2.2:1, long edge south, frozen | core 403.0 x 183.06 um, die 405.16 x 188.46 um (76,357 um2) | `scan_signoff` | `49dedb5` |
| SLVT share | at most 28% of cells | 3.5% of logic cells, 2.6% with fill and taps | `scan_signoff`, `make own-checks` | `49dedb5` |
| Static IR drop | at most 3% per rail | 1.60% VDD, 2.08% VSS | `scan_signoff` | `49dedb5` |
| Routing layers | signals M1 to M7 | M7 and below | `scan_signoff` | `49dedb5` |
| DRC, LVS | clean | 0 markers judged, LVS clean | `scan_signoff` | `49dedb5` |
| Contract views | unchanged outline and pin order | LEF and pin order equal those of release 1.0; Liberty refreshed | `scan_signoff` (`rebuilt`) | `49dedb5` |
| Scan chains | lengths, ends and inversion as released | all nine equal `flow/scan_chains.txt` | `scan_signoff`, `make scan-shift` | `49dedb5` |

Slack, power and IR figures through the SRAMs rest on their typical-only
views with a 10% derate and the macro powers of the limits, so they are
estimates. Ruff-BTB is one flat level, so there is no flat-timing step across
a hierarchy. The runs are recorded in [runs/](runs/README.rst), and
[tools/README.rst](tools/README.rst) names the tools that run each step.

### `ruff_btb_1g`, 1 GHz

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup at SS, func | 1.000 ns, slack >= 0, 35 ps uncertainty and the derates | +33.9 ps | `grade_1g_signoff` | `7a73722` |
| Setup at SS, shift | slack >= 0 | +284.9 ps | `grade_1g_signoff` | `7a73722` |
| Hold at FF, func and shift | at least +5 ps | +7.7 ps | `grade_1g_signoff` | `7a73722` |
| Lookup slack at SS, every bank, 1.000 ns | >= 0, each bank stated | 190.7, 233.9, 200.1, 215.7, 173.4, 196.5, 209.7, 222.5 ps (banks 0 to 7) | `grade_1g_signoff`, `make GRADE=1g own-checks` | `7a73722` |
| Lookup latency, lookups and evictions per cycle | 5, 1.0, at least 0.5 | 5, 1.0, 0.95 | bench `workload` in `grade_1g_signoff` | `7a73722` |
| Outline, LEF, pin order | release 1.1's, die 405.16 x 188.46 um | equal (`rebuilt`), die 76,357 um2 | `grade_1g_signoff` | `7a73722` |
| Placed cells without taps and fill | stated, against 1.1 | 78,040 (1.1: 78,568); 66,329 synthesized | `grade_1g_signoff`, `make cell-census` | `7a73722` |
| Hold cells on scan links | at most 1,500 | 31 | `release_1_2`, `make GRADE=1g cell-census` on the final database | `ef4ccd7` |
| SLVT share of logic cells | at most 28% | 2.7% | `grade_1g_signoff`, `make GRADE=1g own-checks` | `7a73722` |
| Workload power at TT | stated, with leakage | 125.2 mW, of it 2.76 mW leakage and 114.4 mW in the macros | `grade_1g_signoff` | `7a73722` |
| Static IR drop per rail | at most 3%, also at half the feed points | 1.77% VDD, 2.30% VSS; 2.68% and 2.81% at half | `grade_1g_signoff`, `ir_half_1g` | `7a73722` |
| Port register skew | within sign-off's `clocks` bar (50 ps) | 26.6 ps at SS | `grade_1g_signoff` | `7a73722` |
| Scan chains | lengths, ends and inversion as released | all nine equal `flow/scan_chains.txt` | `grade_1g_signoff`, `make scan-shift` | `7a73722` |
| Equivalence with the RTL | final netlist | sign-off `equiv` and `rtl` pass; `make GRADE=1g equiv EQUIV_NETLIST=...final.v` EQUIVALENT | `grade_1g_signoff`; own check in `release_1_2` (the same netlist) | `7a73722`, `ef4ccd7` |
| Routing layers, DRC, LVS | M7 and below, clean | M7 and below, 0 markers judged, LVS clean | `grade_1g_signoff` | `7a73722` |

The records are [runs/grade_1g_diagnosis.rst](runs/grade_1g_diagnosis.rst)
(release 1.1's layout timed at 1.000 ns before any change),
[runs/grade_1g_trial1.rst](runs/grade_1g_trial1.rst) (the one layout trial)
and [runs/grade_1g_signoff.rst](runs/grade_1g_signoff.rst).

### The 1 GHz grade against release 1.1

| Figure | `ruff_btb`, release 1.1 (`scan_signoff`, `49dedb5`) | `ruff_btb_1g` (`grade_1g_signoff`, `7a73722`) |
|---|---|---|
| `core_clk` period | 1.111 ns | 1.000 ns |
| Setup at SS, func | +115.6 ps | +33.9 ps |
| Setup at SS, shift | +330.3 ps | +284.9 ps |
| Hold at FF, func and shift | +9.8 ps | +7.7 ps |
| Lookup slack at SS, every bank | 250.5 to 345.9 ps | 173.4 to 233.9 ps |
| Evictions per cycle | 0.960 | 0.95 |
| Placed cells without taps and fill | 78,568 | 78,040 |
| Hold cells on scan links | 35 | 31 |
| SLVT share of logic cells | 3.5% | 2.7% |
| Workload power at TT (leakage) | 113.5 mW (2.77 mW) | 125.2 mW (2.76 mW) |
| Static IR drop, VDD and VSS | 1.60%, 2.08% | 1.77%, 2.30% |
| Port register skew at SS | 17 ps | 26.6 ps |
| Cell area, utilization | 13,472 um2, 50.38% | 13,308 um2, 50.16% |

The grade closed in its first layout: synthesis and every repair at 1.000 ns
with release 1.1's scripts, and no setting behind `GRADE`. The diagnosis had
found no failing endpoint in release 1.1's own layout at 1.000 ns (worst
+5.5 ps on an LLC response input), so the sizing, Vt, channel buffering and
south-strip levers of the plan were not needed.

### ECO 1 parts, `ruff_btb_eco1` and `ruff_btb_1g_eco1`

ECO 1 adds `LEARNS_LOST` (0x1E), the learn requests that find the filter's
learn queue full, and `REGIONS_REPLACED` (0x1F), the learned regions written
over a live one because their set was full, to both grades. It is a scripted
stage on each grade's release 1.2 routed database: 104 changed points, their
cones copied in, 238 (237) dead start cells removed, no start cell moved or
resized, 54 spare clusters added, and only the changed nets routed again
([runs/eco1.rst](runs/eco1.rst), [doc/plan.rst](doc/plan.rst), ECO 1). The
figures are those of the release build (run `release_1_3`, commit `ca47d13`,
sign-off runs 1 and 5 of [runs/release_1_3.rst](runs/release_1_3.rst)) unless
a cell names another run; the layouts equal those of run `eco1_chain_order`
byte for byte.

| Target | Limit | `ruff_btb_eco1` | `ruff_btb_1g_eco1` |
|---|---|---|---|
| Setup at SS, func | 900 MHz at least +105.6 ps, 1 GHz at least +23.9 ps (release 1.2: +115.6, +33.9) | +130.5 ps | +33.9 ps |
| Setup at SS, shift | at least 0 | +237.1 ps | +182.3 ps |
| Hold at FF, func and shift | at least +5 ps | +9.9 ps | +8.4 ps |
| Lookup slack at SS, by bank | within 10 ps of release 1.2 | 294.0, 261.7, 250.2, 345.9, 330.3, 291.9, 284.6, 301.1 ps (release 1.2: 294.3, 261.9, 250.5, 345.9, ...) | 190.9, 233.5, 199.9, 215.5, 173.3, 196.3, 209.9, 222.5 ps (release 1.2: 190.7, 233.9, 200.1, 215.7, 173.4, 196.5, 209.7, 222.5) |
| Lookup latency, lookups and evictions per cycle | 5, 1.0, at least 0.5 | 5, 1.0, 0.96 | 5, 1.0, 0.95 |
| `frozen` | PASS, `cells_moved` 0 | PASS; 2,289 cells added (632 function, 143 repair, 2 tree, 1,512 spares and ties), 238 removed, 0 resized, 0 moved, 2,479 nets rerouted | PASS; 2,290 cells added (651 function, 125 repair, 2 tree, 1,512 spares and ties), 237 removed, 0 resized, 0 moved, 2,562 nets rerouted |
| Port skew, `core_clk` | at most 55.6 ps (900 MHz), 50 ps (1 GHz) | 17.5 ps (91.2 ps in run `eco1_signoff`, before the chain order was fixed) | 26.2 ps |
| Outline, LEF, pin order | release 1.2's byte for byte | equal (`rebuilt`, `frozen`) | equal (`rebuilt`, `frozen`) |
| SLVT share of logic cells | at most 28% | 3.5% of 80,619 | 2.8% of 80,093 |
| Static IR drop per rail | at most 3% | 1.60% VDD, 2.08% VSS (release 1.2: 2.08%) | 1.77% VDD, 2.31% VSS (release 1.2: 2.30%) |
| Routing layers | M7 and below | M7 and below, 0 violations | M7 and below, 0 violations |
| Workload power at TT, with leakage | stated against release 1.2 (113.51 mW and 2.770 mW; 125.20 mW and 2.757 mW) | 113.53 mW, of it 2.771 mW leakage | 125.23 mW, of it 2.758 mW leakage |
| Equivalence | `equiv`, `rtl` and the own proof of the final netlist | `equiv`, `rtl` pass; own proof EQUIVALENT | `equiv`, `rtl` pass; own proof EQUIVALENT |
| Scan chains | the part's own chain table | all nine equal `eco/ruff_btb_eco1_chains.txt`, chain 3 at 2,456 flops | all nine equal `eco/ruff_btb_1g_eco1_chains.txt`, chain 7 at 2,456 flops |
| Spare cells | about 1% of logic cells, a cluster within about 50 um | 756 spares (0.94% of the logic cells) and their 756 ties, 54 clusters, every logic cell within 39.4 um (run `eco1`) | 756 and 756, 54 clusters, within 39.1 um (run `eco1`) |
| Sign-off | SIGNOFF PASS, and `--release` with nothing open | SIGNOFF PASS (30 passed); `--release` at `01cbd79`: SIGNOFF PASS, nothing open | SIGNOFF PASS (30 passed); `--release` at `01cbd79`: SIGNOFF PASS, nothing open |

The counters' RTL and bench changes are `eco/rtl.patch` and `eco/tb.patch`,
which make applies to a copy in each part's build folder. The bench patch
adds the case `learn_counters` and changes no released line; sign-off takes at
most twelve bench runs, so `learn_counters` runs the released `cfg_reset` case
first and takes its place in the parts' run lists.

### Rebuilding a release

The layout repeats exactly at a fixed thread count. To rebuild release 1.1 or
1.0, check out its commit (`f1a7a12` or `a527592`), empty `build/` and run
`make signoff NUM_THREADS=8`; `signoff run --release` then compares the build
with the figures of that commit's `runs/signoff.csv`. At the release 1.2
commit, `ef4ccd7`, `make signoff NUM_THREADS=8` rebuilds `ruff_btb` to
release 1.1's final DEF and netlist, and `make signoff GRADE=1g
NUM_THREADS=8` rebuilds the 1 GHz grade to release 1.2's, with `--release`
runs as in [runs/release_1_2.rst](runs/release_1_2.rst). From this checkout
the same two commands rebuild release 1.2's grades, whose inputs are
unchanged.

`make signoff ECO=1` and `make signoff ECO=1 GRADE=1g` build an ECO part from
nothing: the grade's released layout at 8 threads, held to the checksums of
the release 1.2 record before the ECO starts (`START PASS`), then the patched
synthesis, the ECO stages at 8 threads, the views, the sign-off run and the
own checks. At release 1.3's commit, `01cbd79`, or from this checkout,
whose ECO inputs are unchanged, they rebuild the released ECO parts, and
`signoff run signoff/ruff_btb_eco1.toml --release` (or
`ruff_btb_1g_eco1.toml`) then compares each build with the part's rows of
`runs/signoff.csv`, as in [runs/release_1_3.rst](runs/release_1_3.rst).

### Closed and open

Open in release 1.3, each with its reason:

- The start checksum step was to be seen failing on a start built at 4
  threads. Built at 4 threads here, both grades came out byte for byte equal
  to release 1.2, so the step passed; it was seen to fail on a start that
  differs (`runs/eco1.rst`).
- In the bench's random runs both new counters stay at zero, because every
  random region gets a filter set of its own and the learn queue never fills;
  there they catch only false counts. Counter bits above 7 (`LEARNS_LOST`)
  and 6 (`REGIONS_REPLACED`) are reached by no run, and a clear write's exact
  core cycle is known to the bench only within a window of a few cycles.
- Three terms of the new RTL can change no output, so no test can tell them
  apart: `~filter_clear_valid` in the replacement event, the clear of the
  event stage and the reset of `learn_event_hold`.
- The latest `core_clk` insertion delay of the timing models rises by 73 ps
  (900 MHz) and 130 ps (1 GHz), because the counters' gates hang from leaves
  of the tree; no port register is behind them.
- Sign-off's `rtl` check leaves two CAM registers to random runs in both
  parts, as in release 1.2; the project's own proof covers each final netlist.

Closed by the release 1.3 build: `ruff_btb_eco1`'s `clocks` failure of run
`eco1_signoff` (port skew 91.2 ps at the chain's new last flop, a gated
counter flop); with the chain ending on an ungated flop, port skew is 17.5
ps. The 1 GHz part, judged in one whole run for the first time there, passes
with 26.2 ps. The `--release` run of `ruff_btb_1g_eco1`, which did not fit in
the session of the first six runs, was made in the next one on the kept
build, and passed (run 7 of the record).

Closed in release 1.2: the 1 GHz grade, signed off with the requirements'
port budgets in absolute time (review case R12-1 in `doc/design_review.rst`,
runs `grade_1g_diagnosis` and `grade_1g_signoff`); the 900 MHz grade kept
byte for byte while the period became a variable (R12-2, runs
`grade_1g_trial1` and `rebuild_1_1`); the grade's own design description,
constraints, timing models, notes and CI step, with the period named by the
model check and the lookup-slack script (R12-3).

Open or weak, each with its reason:

- The 1 GHz grade's setup slack is +33.9 ps and its hold slack +7.7 ps, so it
  has less margin than release 1.1 (+115.6 and +9.8 ps). Its worst bank's
  lookup slack is 173.4 ps.
- The 1 GHz grade was judged only at the corners and derates of the
  limits; no faster SRAM views exist, so its SRAM paths, like release 1.1's,
  rest on typical-only views with a 10% derate.
- Sign-off's `rtl` check leaves two CAM registers of the grade to random runs
  (three in release 1.1); the project's own `make equiv` proves each grade's
  whole final netlist.
- Why the grade's clock tree and hold repair came out smaller (537 fewer tree
  buffers, 1,181 fewer hold cells) was not investigated.
- At 1.000 ns the bench reads 0.95 evictions per cycle against 0.960 at
  1.111 ns, and a few other bench figures move too. The bench keeps
  `cfg_clk` at 10 ns, so the register port's accesses fall on other core
  cycles; that is the likely cause, and it was not traced further.
- The diagnosis of release 1.1's layout at 1.000 ns ran while trial 1 was
  being synthesized and placed, before its clock tree was built, but its
  record was written and committed only after trial 1 had been routed, not
  before the first trial as the plan asks (`runs/grade_1g_diagnosis.rst`).

Carried over from release 1.1:

- The block holds 78,568 cells as placed (78,040 in the 1 GHz grade) against
  the requirements' 50,000.
  Synthesis alone gives 65,277, and slew, hold, setup, clock and port buffers
  add the rest (`doc/plan.rst`, Placed cell estimate).
- Removing the scan-link hold cells barely changed workload power (0.04 mW):
  those cells sit on flop outputs that switch little in the `workload` run.
  The layout added 732 cells elsewhere, most as hold buffers between flops and
  at the SRAM inputs, and the SLVT share rose from 2.9% to 3.5%
  (`runs/scan_order.rst`, `runs/scan_signoff.rst`).
- The scan links need 24% more wire between their flops. The routed length of
  the scan branches was not separated from the functional nets that share
  them.
- Bank 2's lookup slack is 250.5 ps, 35.6 ps below release 1.0 and 0.7 ps
  below its figure in run `route_freeze`; the release target of 200 ps holds.
- Three mutants survive: two in the victim lanes, which need five victims in
  one cycle and so cannot happen at `INSTALL_WIDTH` = 2, and one in the
  line store's free-line pick that shows only with 47 lines in use, while at
  most 40 can be (`runs/merge_rtl.rst`).
- Regions of one LLC line whose differences cancel in the 14-bit check fold
  are not told apart, because the 32-bit header has no room for all 22 bits
  (review case MR-5).
- No directed run forces two filter operations on one set in back-to-back
  cycles, a row-register slot alone into a merge, or measures `evict_ready`
  while a fetch loop holds merge data (review cases MRR-5, MRR-6, MRR-10).
- SRAM timing, power and IR rest on typical-only views, so those figures
  are estimates.
- Sign-off's `rtl` check proves all but three CAM registers of `ruff_btb`
  against the RTL and covers those by random runs alone. The project's own
  check, `make equiv EQUIV_NETLIST=build/ruff_btb/final.v`, proves the whole
  final netlist with `scan_en` held at 0 (`runs/scan_signoff.rst`).

## Using the repository

You need the machine's tools: `signoff` (the project's sign-off command, which
judges every result), the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), Verilator, OpenROAD (for
pictures) and rumur (for `make model`). `build/` holds every result and may
be a link to a larger disk.

Every command builds the 900 MHz grade `ruff_btb` into `build/ruff_btb` by
default. With `GRADE=1g` it builds the 1 GHz grade `ruff_btb_1g` into
`build/ruff_btb_1g`, with `constraints/ruff_btb_1g_*.sdc`, `design_1g.json`
and `signoff/ruff_btb_1g.toml`, such as `make signoff GRADE=1g`. With `ECO=1`
it builds the grade's ECO 1 part into `build/ruff_btb_eco1` or
`build/ruff_btb_1g_eco1`, with the grade's constraints, `design_eco1.json` or
`design_1g_eco1.json` and `signoff/ruff_btb_eco1.toml` or
`signoff/ruff_btb_1g_eco1.toml`. CI lays out `ruff_btb` through placement,
and places `ruff_btb_1g` too for its flow checks and early sign-off
(`ci-grade`). It runs the bench, coverage and mutants under sign-off on both
ECO parts' patched copies; the released grades' RTL and bench are locked, and
every released case runs in the ECO parts' bench. CI does not run the ECO
stages, which need the released layouts.

| Command | What it does |
|---|---|
| `make ci` | The test command: the ECO parts' configuration, bench, coverage and mutants under `signoff`, on their patched copies and in the background; beside them the flow through global placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off of the placed DEF, the floorplan check, and the scan shift and reset tests on the placed netlist; then the 1 GHz grade's placement, flow checks and early sign-off |
| `bash tb/run_bench.sh` | Every bench run in Verilator and in the four-state simulator |
| `make place`, `make final gds` | Synthesis, floorplan, scan and placement; then clock tree, routing, fill and GDS |
| `make signoff` | The layout to GDS with its ECO stage, the hand-off views, the whole sign-off run and the own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make own-checks` | The floorplan and scan targets, the SLVT share, the lookup slack of each bank, the timing models against the flat design, scan shift through every chain against the released chain table, and reset from X |
| `make equiv` | Equivalence of the placed netlist with the RTL, scan held off; `EQUIV_NETLIST` names another netlist, such as the final one |
| `make cell-census` | The cells of a stage's database by origin and by unit |
| `make scan-links` | The scan links of a routed database by the clock nets and gates of their flops, with hold at FF |
| `make views` | Hand-off views: LEF, Liberty for SS, TT and FF, netlist, SPEF, SDC, GDS and the pin order |
| `make contract-views` | Copy the pin order, LEF and Liberty into `views/`, which sign-off holds each rebuild to |
| `make model-check` | The timing models at SS and FF against the flat routed design |
| `make notes` | The tables of the integration and macro placement notes, from the routed build (`NOTES_RUN` names the run) |
| `make model` | The two protocol models |
| `make path-classes` | The setup endpoints of a routed database under `SLACK_MAX` ps, by path class, at SS under the grade's functional constraints (`CLASS_DATABASE` and `CLASS_SPEF` may name another layout) |
| `make picture`, `make lookup-slack` | The layout picture and the lookup slack of each bank |
| `make ECO=1 eco-sources` | The patched copy of the RTL and bench in the ECO part's build folder |
| `make ECO=1 start` | The grade's released layout at 8 threads, held to the release 1.2 checksums |
| `make ECO=1 final gds views` | The ECO stages on the start database, then fill, GDS and the part's views (`GRADE=1g` for the 1 GHz part) |
| `make ECO=1 eco-equiv` | The project's own proof of the ECO part's final netlist against the patched RTL |
| `make ECO=1 scan-table`, `make ECO=1 frozen-table` | Write the part's chain table and its configuration's `[frozen]` table from the build |
| `make ECO=1 eco-pictures` | The spare map and the zoomed picture of the change |

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): pins, formats, registers and the outcome of every collision and reset
- [doc/design_review.rst](doc/design_review.rst): review findings and the test or run for each
- [doc/model.rst](doc/model.rst): the protocol models
- [doc/integration.rst](doc/integration.rst): the hand-off views and how to integrate the block
- [doc/macro_placement.rst](doc/macro_placement.rst): where each macro stands and why, and the lookup slack of each bank
- [views/README.rst](views/README.rst): the committed contract views
- [runs/README.rst](runs/README.rst): the runs and their records
