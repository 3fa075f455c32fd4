The 1 GHz grade, signed off from a clean checkout
=================================================

A clean checkout of commit ``7a73722``, a clone of its own beside the locked
files with ``build/`` linked to an empty folder, built and judged the grade::

    make signoff GRADE=1g NUM_THREADS=8 SIGNOFF_FLAGS=--record

That is synthesis at 1,000 ps, floorplan, placement with the stitch by
location, the clock tree with the chain order along the tree, routing, the
ECO stage, fill, GDS, the grade's views, the whole sign-off run of
``signoff/ruff_btb_1g.toml`` with ``-j 8`` and the own checks. It took 66
minutes. The final DEF and netlist equal byte for byte those of trial 1
(``grade_1g_trial1``), laid out in the working tree at 8 threads (md5
``02675a03...`` and ``8537cdb3...``). The rebuilt LEF and pin order equal the
committed ones of release 1.1, and the rebuilt Liberty views equal the
committed ``views/ruff_btb_1g_*.lib``.

Result
------

::

    PASS  lock         3 of 3 items passed
    PASS  rebuilt      5 of 5 items passed
    PASS  size, structure, design, bench, equiv, coverage, crossings
    PASS  placement, rtl, routing, lvs, gatesim, electrical, parasitics
    PASS  slack        36 of 36 items passed
    PASS  corners, mutants, grid, drc, exceptions
    PASS  clocks       16 of 16 items passed
    PASS  constrained, sdc, macros, power, ir, goals
    N/A   frozen, antenna, levels, faults
    N/A   record       30 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ruff_btb_1g: 29 passed; not applicable: frozen, antenna, levels, faults, record

``lock`` passed: this clone stood where the locked files are found, and the
configuration includes the grade's locked limits. The own checks passed on the
same build (``make signoff`` runs them after sign-off): the floorplan and scan
targets, the SLVT share, the lookup slack of every bank, the timing models at
SS and FF against the flat design, the scan shift of all nine chains against
``flow/scan_chains.txt``, and reset from X on the RTL and the final netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ruff_btb``, release 1.1 (``scan_signoff``)
     - ``ruff_btb_1g`` (``grade_1g_signoff``)
   * - ``core_clk`` period
     - 1.111 ns
     - 1.000 ns
   * - Setup slack at SS, func
     - +115.6 ps
     - +33.9 ps (``u_pack.u_merge.cursor[2]`` into ``u_pack.u_merge.result[389]``)
   * - Setup slack at SS, shift
     - +330.3 ps
     - +284.9 ps
   * - Hold slack at FF, func and shift
     - +9.8 ps
     - +7.7 ps (``llc_rsp_data[253]`` into ``u_llc.response_data[253]``)
   * - Mean clock arrival of the port registers at SS, and port register skew
     - 411 ps, 17 ps
     - 392 ps, 26.6 ps (sign-off's bar 50 ps)
   * - Workload power at TT, with leakage
     - 113.51 mW, leakage 2.770 mW
     - 125.20 mW, leakage 2.757 mW
   * - Macro power in the workload
     - 103.20 mW
     - 114.42 mW
   * - Static IR drop, VDD and VSS
     - 1.60%, 2.08%
     - 1.77%, 2.30%
   * - Static IR drop with half the feed points, VDD and VSS
     - not run for release 1.1
     - 2.68%, 2.81% (run ``ir_half_1g``)
   * - Synthesized cells
     - 65,615
     - 66,329
   * - Placed cells without taps and fill
     - 78,568
     - 78,040
   * - Hold cells on scan links (``make cell-census``)
     - 35
     - 31
   * - SLVT share of logic cells
     - 3.5%
     - 2.7%
   * - Cell area, utilization
     - 13,472 um2, 50.38%
     - 13,308 um2, 50.16%
   * - Wire length
     - 1.272 m
     - 1.282 m
   * - Lookups per cycle, evictions per cycle, lookup latency
     - 1.0, 0.960, 5
     - 1.0, 0.95, 5
   * - Lookup slack at SS, worst and best bank
     - 250.5 (bank 2) to 345.9 ps
     - 173.4 (bank 4) to 233.9 ps (bank 1)

The worst setup path moved from the LLC response input to the merge datapath
of the pack unit, a flop-to-flop path. The LLC response inputs, the worst
class of the diagnosis, no longer hold the worst path. Hold at FF
keeps +7.7 ps in both modes, above the +5 ps that the integration notes
promise, on an LLC response input. The evictions per cycle of the bench come
out 0.95 against 0.960 at 1,111 ps, and a few other bench figures (entries
dropped in ``regions32``, 3,325 against 3,335) differ too. The bench keeps
``cfg_clk`` at 10 ns while ``core_clk`` is faster, so the register port's
accesses fall on other core cycles; that is the likely cause, and it was not
traced further. The goal is at least 0.5.

The SLVT share fell from 3.5% to 2.7% and leakage at TT from 2.770 to
2.757 mW, so the grade spends no leakage on SLVT beyond release 1.1's. The
workload power rose by 11.7 mW, 11.2 mW of it in the macros, whose powers the
limits scale with the frequency.

Equivalence
-----------

Sign-off's ``equiv`` proved the final netlist equal to the synthesized one,
and its ``rtl`` proved 19,176 of the 19,178 registers' next states equal to
the RTL and left two CAM registers (``u_pack.u_cam.groups_high[1]`` and
``groups_low[1]``) to 64 random runs of 20,000 cycles, which found no
difference. The project's own check proved the whole final netlist of the
grade, byte for byte this build's, equal to the RTL with ``scan_en`` held at
0 (``make GRADE=1g equiv EQUIV_NETLIST=build/ruff_btb_1g/final.v``, Verdict
EQUIVALENT, exit 0, in the working tree of ``grade_1g_trial1``).

Lookup slack
------------

.. list-table:: Worst lookup leg of each bank at SS (ps), ``make GRADE=1g lookup-slack`` at 1,000 ps
   :header-rows: 1

   * - Bank
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - ``grade_1g_signoff``
     - 190.7
     - 233.9
     - 200.1
     - 215.7
     - 173.4
     - 196.5
     - 209.7
     - 222.5

Bank 4's worst leg is its address leg, and its least hold is 67.6 ps on the
return leg.

Static IR drop with half the feed points
----------------------------------------

Run ``ir_half_1g`` repeated sign-off's ``power`` and ``ir`` checks on this
layout with every second feed point of each rail, as run ``ir_half_merge``
did for release 1.0 (``ir_half_feed``): 25 points on VDD and 18 on VSS. The
configuration was the grade's with only the power file changed, made and run
in ``build/`` as that record describes, with ``GRADE``'s files::

    python3 scripts/power_sources.py build/ruff_btb_1g/final.def build/ir1g/power_half.toml --density 0.5
    sed -e 's|"signoff/ruff_btb.power.toml"|"build/ir1g/power_half.toml"|' \
        signoff/ruff_btb_1g.toml > build/ir1g/ir_half.toml
    signoff run build/ir1g/ir_half.toml -j 2 --only power,ir --out build/signoff/ir_half_1g

::

    PASS  power   125.2 mW on the run test=workload, mode func, corner TT
    PASS  ir      drop/VDD 2.6809 % (at most 3), 18.8 mV at u_bank_4.u_tag_ram.u_macro
                  drop/VSS 2.809 % (at most 3), 19.7 mV at u_filter.u_filter_ram.u_macro

Both rails stay within 3% at half the feed points, with 0.19% to spare on
VSS.
