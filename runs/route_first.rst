First routed layout and first whole sign-off run
================================================

The netlist of the RTL at commit ``aa33060`` went through the clock tree,
routing, fill and GDS on the 375 x 171 um core (``make final gds``, the flow of
commit ``8b58ec7`` with the 34 um store channels of ``7aa0d8e``). A whole
``signoff run`` was started on it and stopped after 27 minutes, once every
check that the outline does not decide had reported, so that the run on the
frozen outline could start.

Clock tree and routing
----------------------

The core_clk tree has 1,269 BUFx12 cells, 416 to 446 ps of latency and 30 ps of
skew. The SRAM clock pins hang on the register tree, each on its own buffer,
and arrive 13 ps ahead of the register mean on average. Hold repair added about
10,000 buffers, most of them at the 2,800 macro inputs. The first global route
overflowed on M6 over the bank macros, because the placer drew each bank's
return registers towards the centre of the array. Fencing each bank pair's
logic into its channel and the lookup OR into the strip removed the M6
overflow; two overflowing edges with free tracks remained after repair.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, size, structure, crossings, equiv, rtl
     - pass
   * - slack, corners, parasitics, electrical, clocks
     - pass (setup +42 ps at SS, hold +8.1 ps at FF, clock skew 55 ps,
       port skew 33 ps)
   * - placement, macros, grid, routing, drc, lvs
     - pass (antenna N/A, the kit has no antenna rules)
   * - power, ir
     - error

The power and IR checks run the ``workload`` bench on the final netlist, and
it failed::

    ERROR power  the workload test=workload fails on the final netlist:
      BENCH FAIL, after: [3] ERROR scan_out is 111111111, expected zero

The bench held ``scan_out`` at zero, which is true of the RTL only. On the
netlist the stitched chains drive it. The check was taken out of the bench
(commit ``c024d28``), since the interface states ``scan_out`` as zero only in
the RTL. Gate simulation, mutants, DRC on every window, the timing-constraint
checks, goals and record were not reached before the run was stopped.

The utilization was 55.3% (35,436 um2 of cells, taps and macros), above the
48% at which the outline is to be fixed, so the outline was fixed from this
area at RTL freeze (run ``route_freeze``).
