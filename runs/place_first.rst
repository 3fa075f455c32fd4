First placement of the full netlist
===================================

The netlist of commit ``1f560dc`` (``INSTALL_WIDTH`` = 2) was synthesized,
floorplanned with the bank array, line-store and staging pairs and the south
strip, scan-swapped, placed, stitched into nine chains and repaired at SS with
``make place``. It is the first run on the floorplan of the specification with
the final width.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 53,565 (16,762 registers)
   * - Placed logic cells
     - 64,106
   * - Utilization (cells, taps and macros over the core)
     - 54.0% of 64,087 um2
   * - Setup WNS and TNS at SS, ideal clocks
     - +51.9 ps, 0
   * - SLVT share of cells
     - 3.9%
   * - Worst lookup slack, banks 0 to 7 (ps)
     - 325, 263, 260, 254, 284, 264, 242, 242

The worst register-to-register paths end in the packer's region CAM
(``u_pack.u_cam.g_group[*].region``) with about 100 ps to spare. The lookup
legs leave at least 242 ps in every bank, and the slowest is the fetch
register's broadcast to the macro address pins of banks 6 and 7, the eastern
end of the array.

The cells take 10,673 um2 against the 7,300 um2 of the plan, because the
packer's engine queues and the staging region table hold about 5,700 more
flops than planned. The core of 375 x 171 um therefore sits at 54% and not at
48%. The outline is to be fixed from the placed area at RTL freeze, which at
this size gives about 397 x 181 um. A trial global route of an earlier
netlist overflowed on M6 between banks 4 and 5; routing is not part of this
run.

Not checked in this run: the clock tree, hold, routing, IR drop, DRC and LVS.
