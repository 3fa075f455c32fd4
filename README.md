# Ruff-BTB

Ruff-BTB is the second-level branch target buffer of the core's front end. It
holds 4,096 entries in eight banks of ASAP7 SRAM macros and answers one fetch
address in every cycle, five cycles later. Entries evicted from the
first-level buffer, and its own victims, are packed by 4 KB code region into
64-byte lines and written to reserved ways of the last-level cache. An
instruction-cache miss in a spilled region reads its line back and installs
the entries again. The block is one flat level of about 53,600 cells and 21
SRAM macros, clocked at 900 MHz (1.111 ns) by `core_clk`, with a register port
on `cfg_clk`.

![Placed layout](doc/images/ruff_btb_place.png)

The picture is the placed design of run `place_first` (commit `1f560dc`):
the eight bank columns along the north edge with their shared channels, the
line-store and staging pairs and the filter in the east, and the port strip
along the south edge, where every wide interface has its pins.

## Status

The design is **not signed off**. The RTL, the testbench and the flow through
placement are complete at full size. The clock tree, routing, GDS and a whole
sign-off run are the next work, and every open item is listed in
`signoff/pending`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Clock at SS (setup WNS) | 1.111 ns, WNS >= 0 | +51.9 ps, ideal clocks, placed | `place_first`, `1f560dc` |
| Lookup latency | at most 5 cycles | 5 (`lookup_latency_cycles`) | bench `workload`, `1f560dc` |
| Lookups per cycle | 1.0 | 1.0 | bench `workload`, `1f560dc` |
| Evictions per cycle | at least 0.5 | 0.952 | bench `workload`, `1f560dc` |
| Lookup slack, every bank | >= 0 | 242 to 325 ps, placed | `place_first`, `1f560dc` |
| Cells | plan 50,000, ceiling 100,000 | 53,565 synthesized | `place_first`, `1f560dc` |
| Utilization | 48% at RTL freeze | 54.0% (open) | `place_first`, `1f560dc` |
| Outline | about 2.2:1, long edge south | 375.0 x 170.9 um (2.19:1) | `place_first`, `1f560dc` |
| SLVT share | at most 28% of cells | 3.9% | `place_first`, `1f560dc` |
| Static IR drop | at most 3% per rail | not yet measured | |
| Routing layers | signals M1 to M7 | not yet routed | |
| DRC, LVS | clean | not yet run | |

Slack figures through the SRAMs rest on their typical-only views with a 10%
derate, so they are estimates. Ruff-BTB is one flat level, so there is no
flat-timing step across a hierarchy.

## Using the repository

You need the machine's tools: `signoff` (the project's sign-off command, which
judges every result), the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), Verilator, OpenROAD (for
pictures) and rumur (for `make model`). `build/` holds every result and may
be a link to a larger disk.

| Command | What it does |
|---|---|
| `make ci` | The test command: the bench and mutants under `signoff`, the flow through global placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off of the placed DEF and the floorplan check |
| `bash tb/run_bench.sh` | Every bench run in Verilator and in the four-state simulator |
| `make place` | Synthesis, floorplan, scan and placement |
| `make model` | The two protocol models |
| `make picture`, `make lookup-slack` | The layout picture and the lookup slack of each bank |

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): pins, formats, registers and the outcome of every collision and reset
- [doc/design_review.rst](doc/design_review.rst): review findings and the test or run for each
- [doc/model.rst](doc/model.rst): the protocol models
- [runs/README.rst](runs/README.rst): the runs and their records
