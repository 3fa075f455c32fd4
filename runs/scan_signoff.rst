Tree-ordered scan chains, signed off from a clean checkout
==========================================================

Commit ``49dedb5`` was cloned into an empty folder, with ``build/`` linked to
an empty folder, and ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` ran
there: synthesis, floorplan, placement with the stitch by location, the clock
tree with the chain order of run ``scan_order``, routing, the ECO stage, fill,
GDS, the hand-off views, the whole sign-off run with ``-j 8`` and the own
checks. It took 60 minutes, about 8 of them in layout. The layout equals the
candidate of run ``scan_order`` cell for cell, and the rebuilt LEF, pin order
and Liberty views equal the committed ones.

Result
------

::

    PASS  rebuilt, size, structure, design, bench, crossings, coverage, equiv
    PASS  lvs, rtl, gatesim, placement, grid, mutants, drc, power, parasitics
    PASS  electrical, slack, corners, macros, exceptions, constrained, clocks
    PASS  sdc, ir, routing, goals
    N/A   record       30 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ruff_btb: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``lock`` had nothing to judge in this run, because the clone stood in a
folder beside which the locked files are not found. The release run checks it
(``release_1_1``). The goal on the die area holds (``die_area_um2`` 76,357).
The ECO stage found no end under its hold target of 6 ps and wrote the routed
database through. The own checks passed on the same build: the floorplan and
scan targets, the SLVT share, the lookup slack of every bank, the timing
models at SS and FF, the scan shift against the released chain table, and
reset from X on the RTL and on the final netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``merge_signoff``)
     - ``scan_signoff``
   * - Setup slack at SS, func
     - +127.1 ps
     - +115.6 ps (``llc_rsp_data[127]`` into ``u_llc.response_data``)
   * - Hold slack at FF, func and shift
     - +10.0 ps
     - +9.8 ps (``evict_entry0[87]`` into ``u_pack.g_lane[0].captured``)
   * - Setup slack at SS, shift
     - +324.4 ps
     - +330.3 ps
   * - Mean clock arrival of the port registers, SS, and port register skew
     - 415 ps, 18 ps
     - 411 ps, 17 ps
   * - Static IR drop, VDD and VSS
     - 1.60%, 2.08%
     - 1.60%, 2.08%
   * - Power on the ``workload`` run, TT
     - 113.55 mW
     - 113.51 mW
   * - Hold cells on scan links (``make cell-census``)
     - 7,426
     - 35
   * - Placed cells without taps and fill
     - 85,280
     - 78,568
   * - Cell area (sign-off's figure)
     - 13,894 um2
     - 13,472 um2
   * - Utilization
     - 50.95%
     - 50.38%
   * - SLVT share of logic cells
     - 2.9%
     - 3.5%
   * - Distance between linked scan flops, at the clock tree stage
     - 66.6 mm
     - 82.3 mm
   * - Wire length
     - 1.243 m
     - 1.272 m
   * - Lookup slack, worst bank, SS
     - 248.8 ps (bank 1)
     - 250.5 ps (bank 2)

Workload power hardly moved (0.04 mW less). The hold cells on scan links hang
on flop outputs that switch little in the ``workload`` run, and the block's routed wire grew
by 2.3%. The SLVT share rose from 2.9% to 3.5%, in a layout
where the global-route repair changed the threshold flavour of 1,640 cells
against 1,059 in release 1.0. Setup at SS lost 11.5 ps on an input path of
the LLC response, which the scan order does not touch, and stays above the
+100 ps of the release target.

Lookup slack
------------

.. list-table:: Worst lookup path of each bank at SS (ps), ``make lookup-slack``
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
   * - ``merge_signoff``
     - 282.1
     - 248.8
     - 286.1
     - 359.7
     - 349.4
     - 302.2
     - 298.5
     - 301.3
   * - ``scan_signoff``
     - 294.3
     - 261.9
     - 250.5
     - 345.9
     - 330.5
     - 292.0
     - 284.8
     - 301.1

Equivalence
-----------

Sign-off's ``equiv`` proved the final netlist equal to the synthesized one,
and its ``rtl`` proved 19,175 of the 19,178 registers' next states equal to
the RTL and left three CAM registers (``u_pack.u_cam.groups_high[1]``,
``groups_high[2]`` and ``groups_low[1]``) to 64 random runs of 20,000 cycles,
which found no difference. The project's own equivalence check then proved the
final netlist of this build equal to the RTL, with ``scan_en`` held at 0 and
the scan outputs removed::

    make equiv EQUIV_NETLIST=<build>/ruff_btb/final.v
    Verdict: EQUIVALENT (exit 0)

The final DEF and netlist of this build are byte for byte those of the
candidate laid out in the working tree at 8 threads before the commit.

Scan links
----------

``make scan-links`` on the final database sorts the links as run
``scan_links_release_1_0`` did for release 1.0:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Kind of link
     - Links, 1.0 and 1.1
     - Hold cells, 1.0 and 1.1
     - Least slack at FF, 1.1 (ps)
   * - Same leaf net
     - 6,507 and 17,498
     - 3 and 8
     - 10.8
   * - One gate, other leaves
     - 1,429 and 1,221
     - 34 and 4
     - 14.2
   * - Different gates
     - 10,250 and 276
     - 6,826 and 17
     - 10.5
   * - Gated and ungated, either way
     - 699 and 23
     - 632 and 4
     - 13.6
   * - Ungated, other leaves
     - 208 and 75
     - 60 and 2
     - 13.7
   * - ``cfg_clk`` chain
     - 76 and 76
     - 0 and 0
     - 15.9
