Frozen outline, routed, and the whole sign-off run
==================================================

The frozen RTL (commit ``aa33060``) was laid out on the outline fixed at RTL
freeze, 403.0 x 183.1 um, with ``make final gds`` at commit ``51c6792`` and the
feed points of commit ``57052d4``. A whole ``signoff run`` followed, in both
modes at SS, TT and FF. It took 56 minutes with ``-j 8``.

Result
------

Every check that applies passed except ``record``, which had no recorded
figures yet::

    PASS  slack        36 of 36 items passed
    PASS  clocks, electrical, sdc, constrained, exceptions, corners, parasitics
    PASS  placement, macros, grid, routing, drc, lvs, power, ir
    PASS  bench, coverage, mutants, gatesim, design, lock, goals
    PASS  equiv, rtl, structure, crossings, size
    ERROR record       runs/signoff.csv has no row for ruff_btb: run once with --record
    SIGNOFF FAIL ruff_btb (not signed off): 28 passed; failed: record;
      not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +28.3 / +208.8 / +277.4 ps
   * - Hold slack, func, SS / TT / FF
     - +22.6 / +13.6 / +7.6 ps
   * - Setup slack, shift, SS
     - +337.4 ps
   * - Clock latency, skew, slew at TT
     - 390 ps, 59 ps, 34.5 ps
   * - Port register skew
     - 13 ps
   * - Static IR drop, VDD / VSS
     - 1.60% (11.2 mV) / 2.07% (14.5 mV)
   * - Power on the ``workload`` run, TT
     - 112.6 mW, of which 103.2 mW in the SRAMs (estimate)
   * - Utilization (cells, taps and macros over the core)
     - 48.2%
   * - Cells synthesized / placed without fill and taps
     - 52,268 / 77,603
   * - Router violations, DRC markers judged
     - 0, 0 (77,049 markers in the 14 rules that stock blocks also break
       are not judged)
   * - Wire length
     - 1.06 m

The project's own checks (``make own-checks``) passed on the same database:
the floorplan and scan targets of ``scripts/check_floorplan.tcl``, all nine
chains in the scan shift test, and no unknown control output from X on the RTL
or on the final netlist. The worst lookup slack at SS with extracted
parasitics is 267, 251, 251, 315, 284, 203, 233 and 238 ps for banks 0 to 7.
The SLVT share of the placed cells is 6.1% (4,708 of 77,603, counted in the
final netlist).

Notes and weaknesses
--------------------

Every figure that passes through an SRAM rests on its typical-only view with a
10% derate, and the SRAM power is the estimate of the limits, so timing,
power and IR drop are estimates. The DRC deck ran on 156 of the die's 779
windows. Three mutants survive, within the bars: two in the victim lane
ranking, which need five victims waiting in one cycle and cannot occur at
``INSTALL_WIDTH`` = 2, and one in the packer's free-line pick, which no run
drives past about 35 of the 64 lines. The flow's own final report shows 18
setup misses of up to 17 ps from ``scan_en`` to the register port's
registers. They exist only in the flow's constraints, where ``scan_en`` is
left free for hold repair; both sign-off modes hold it constant.

Recorded run
------------

The same layout was signed off again with ``--record`` (run ``route_record``,
commit ``5cc32a5``, 50 minutes with ``-j 12``), which wrote the run's figures
to ``runs/signoff.csv`` for later runs to be held to::

    SIGNOFF PASS ruff_btb: 28 passed; not applicable: frozen, antenna, rebuilt,
      levels, faults, record

Its figures equal those above.
