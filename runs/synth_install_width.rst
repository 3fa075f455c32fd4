Install width trial synthesis
=============================

The top was synthesized with ``INSTALL_WIDTH`` at 2, 3 and 4, so that the
width can be chosen on its cost. Each run used the main synthesis settings
(SS libraries, the layout constraints, registers kept) and differs only in the
parameter::

    make synth-trial SYNTH_PARAMETERS=INSTALL_WIDTH=2
    make synth-trial SYNTH_PARAMETERS=INSTALL_WIDTH=3
    make synth-trial SYNTH_PARAMETERS=INSTALL_WIDTH=4

The runs were made on commit ``12ba474`` with uncommitted RTL (changes in the
packer and unpacker files). The figures are in
``build/ruff_btb/trial/INSTALL_WIDTH_N/results.txt`` and
``cells_by_unit.txt``. Units are counted from the cell names of the flat
netlist.

Results
-------

.. list-table::
   :header-rows: 1

   * - Width
     - Cells
     - Registers
     - Area (um2)
     - Worst slack (ps)
     - TNS (ps)
     - Layout estimate
   * - 2
     - 52,278
     - 16,762
     - 31,537
     - -101
     - -40,775
     - met, 0 ps to spare
   * - 3
     - 53,119
     - 16,839
     - 31,649
     - -165
     - -29,850
     - met, 0 ps to spare
   * - 4
     - 54,316
     - 16,916
     - 31,798
     - -168
     - -28,563
     - met, 1 ps to spare

The worst slack and TNS are taken with ideal clocks and fan-out wire loads
before any buffering or repair. At every width the worst path starts in the
packer (``u_pack/u_cam/cam_valid`` or ``u_pack/spill``) and does not depend on
the width. The layout estimate of synthesis (wires, clock tree and port
buffers) meets the 1,111 ps clock at all three widths. The area includes the
21 SRAMs (22,925 um2), whose views are typical only, so the slack figures are
estimates.

.. list-table:: Cells by unit
   :header-rows: 1

   * - Unit
     - Width 2
     - Width 3
     - Width 4
   * - ``u_bank_0`` to ``u_bank_7``
     - 18,009
     - 18,431
     - 18,732
   * - ``u_unpack``
     - 9,224
     - 9,857
     - 10,399
   * - ``u_pack``
     - 16,136
     - 16,039
     - 16,127
   * - ``u_regs``
     - 2,486
     - 2,478
     - 2,510
   * - ``u_victim_lanes``
     - 2,113
     - 2,119
     - 2,108
   * - ``u_llc``
     - 1,340
     - 1,340
     - 1,341
   * - ``u_lookup``
     - 841
     - 840
     - 840
   * - ``u_filter``
     - 692
     - 687
     - 691
   * - ``u_init`` and the two reset synchronizers
     - 43
     - 42
     - 43
   * - Top level
     - 1,394
     - 1,286
     - 1,525

Each install lane adds 77 registers, all in ``u_unpack``. The registers of
every other unit are the same at all widths. A lane costs about 550 to 650
cells in the unpacker and 300 to 450 in the lane decode of the eight banks.
Width 4 has 2,038 cells (3.9%) more than width 2. The changes in the packer,
the register port, the filter and the top level go both ways and are mapping
noise.

Not checked
-----------

The trial netlists were not placed, and none of them was checked for
equivalence. Only the main build (width 4) goes through placement and the
equivalence check. Widths 5 and 6 were not run.

Decision
--------

``INSTALL_WIDTH`` is set to 2, the width whose count lies nearest the plan's
50,000 cells. No width reaches the plan, so the specification now plans
about 53,600 cells, the count of the netlist that was placed next
(run place_first). At width 2 a group of twelve entries issues in six cycles with
the best bank spread, against three at width 4, which still leaves the fill
path well inside one matching miss every 20 cycles of the sustained workload.
