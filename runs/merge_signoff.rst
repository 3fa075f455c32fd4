Line merge, laid out and signed off from a clean checkout
=========================================================

Commit ``d36d2ec`` was cloned into an empty folder with ``build/`` linked to an
empty folder, and ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` ran
there: synthesis, floorplan, placement, clock tree, routing, the ECO stage,
fill, GDS, the hand-off views, the whole sign-off run with ``-j 8`` and the
own checks. The layout took about 8 minutes and the sign-off run 61 minutes.
The outline, floorplan and pin order are those of the freeze, and the rebuilt
LEF and pin order equal the committed ones.

Result
------

::

    PASS  lock, rebuilt, size, structure, design, bench, equiv, coverage
    PASS  placement, crossings, grid, lvs, gatesim, rtl, mutants, electrical
    PASS  parasitics, slack, corners, drc, macros, power, exceptions
    PASS  constrained, clocks, sdc, ir, routing, goals
    N/A   record       30 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ruff_btb: 29 passed; not applicable: frozen, antenna, levels, faults, record

The goal on the die area holds (``die_area_um2`` 76,357, within 76,356 to
76,358). The ECO stage found 44 ends under its hold target of 10 ps on the
open extractor's parasitics and put a delay cell before each (see
*eco_stage*). The own checks then passed on the same build: the floorplan and
scan targets, the SLVT share (2.9% of the 85,280 logic cells), the lookup
slack of every bank, the timing models against the flat design at SS and FF,
scan shift through all nine chains, and reset from X on the RTL and the final
netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route_freeze``
     - ``merge_signoff``
   * - Setup slack at SS, func
     - +28.3 ps
     - +127.1 ps
   * - Hold slack at FF, func and shift
     - +7.6 ps
     - +10.0 ps
   * - Setup slack at SS, shift
     - +337.4 ps
     - +324.4 ps
   * - Clock latency and skew, as sign-off reports them
     - 390 ps, 59 ps
     - 415 ps, 57 ps
   * - Port register skew
     - 13 ps
     - 18 ps
   * - Static IR drop, VDD and VSS
     - 1.60%, 2.07%
     - 1.60%, 2.08%
   * - Power on the ``workload`` run, TT
     - 112.6 mW
     - 113.6 mW (103.2 mW in the SRAMs, estimate)
   * - Synthesized cells (sign-off's count, buffers and ties aside)
     - 52,268
     - 65,531
   * - Placed cells without taps and fill
     - 77,603
     - 85,280
   * - Utilization
     - 48.2%
     - 50.95%
   * - SLVT share of logic cells
     - 6.1%
     - 2.9%
   * - Wire length
     - 1.06 m
     - 1.24 m
   * - Router violations, DRC markers judged
     - 0, 0
     - 0, 0 (83,862 markers in the 14 rules that stock blocks also break
       are not judged)
   * - ``region_entries_restored``
     - not measured
     - 12
   * - ``evictions_per_cycle`` in ``workload``
     - 0.968
     - 0.960

Lookup slack
------------

The worst lookup path of each bank at SS, with the router's extraction
(``make lookup-slack``), against the same figure of run ``route_freeze``:

.. list-table::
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
   * - ``route_freeze`` (ps)
     - 267.4
     - 251.0
     - 251.2
     - 315.3
     - 284.4
     - 202.8
     - 232.6
     - 237.6
   * - ``merge_signoff`` (ps)
     - 282.1
     - 248.8
     - 286.1
     - 359.7
     - 349.4
     - 302.2
     - 298.5
     - 301.3

The worst bank rose from 202.8 to 248.8 ps. Bank 1 alone is 2.2 ps below its
figure of ``route_freeze``: its worst path is now the address leg from
``lookup_address[12]`` through an inverter and two slew buffers to the tag
macro, 248.8 ps where it was 251.0 ps. That is a miss against the closure's
aim that every bank keep at least the slack of ``route_freeze``, and it was
left as it is, because the path has about 250 ps to spare. Hold on the lookup
paths is at least 49.8 ps at FF.

Not checked
-----------

Antennas are not judged, because the kit has no antenna rules. The SRAMs'
timing, power and IR rest on typical-only views with a 10% derate and the
macro powers of the limits, so those figures are estimates.
