New checks seen to fail once
============================

Each check added in this revision was run once on an input that it must
reject, and the failing line was kept. The inputs were scratch copies outside
the repository, and each check passes on the real build (run
``merge_signoff``).

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Check
     - Bad input
     - Failing line
   * - Floorplan check, frozen outline (``scripts/check_floorplan.tcl``)
     - A copy of ``final.def`` with ``DIEAREA ( 0 0 ) ( 405216 188460 )``
     - ``FAIL die_size 405216 x 188460 DBU (405.216 x 188.460 um), frozen
       at 405162 x 188460``
   * - Floorplan check, utilization window
     - The layout of run ``eco_rebuild``, before the line merge, against the
       window of 48.0 to 50.5% then in force
     - ``FAIL utilization 47.96% of 73774 um2, routed design, window 48.0
       to 50.5%``
   * - SLVT share (``scripts/check_vt_mix.tcl``)
     - The limit lowered to 4% through ``SLVT_LIMIT=4 make check-vt-mix``
     - ``FAIL slvt_all SLVT 58312, 4.6% of all 1274908 placed cells, fill
       and taps counted, at most 4.0%``
   * - Contract views (``rebuilt`` of sign-off)
     - The committed pin order with ``fetch_addr[0]`` and ``[1]`` swapped,
       run with ``--only rebuilt`` and an output folder of its own
     - ``FAIL rebuilt 4 of 5 items passed``, ``fail views/ruff_btb.pins:
       differs from build/ruff_btb/views/ruff_btb.pins``
   * - Timing models against the flat design (``scripts/model_check.tcl``)
     - The SS model checked at the FF corner
     - All eight figures failed, about 260 ps apart
   * - Message model, merge order (``make model``)
     - A merge read that ignores earlier unwritten lines of its number, and
       the merge at close behind such a line removed
     - Merged write lost a group of its line (21 steps), and a plain write
       replaced a group that no read had taken (9 steps); ``doc/model.rst``
       lists every broken rule

Release 1.1 added two checks, both on the placed netlist of the tree-ordered
layout (commit ``754aade``, 8 threads) and passing there against the real
table.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Check
     - Bad input
     - Failing line
   * - Chain table, database walk (``scripts/scan_chains.tcl``)
     - A copy of ``flow/scan_chains.txt`` with chain 3 marked as inverting
       and chain 5's last flop renamed to ``u_bank_4.data_rows[72]$_DFF_P_``,
       through ``make scan-shift SCAN_TABLE=...``
     - ``FAIL chain 3: inverts is 0, released 1`` and ``FAIL chain 5: last
       is u_bank_4.data_rows\[73\]$_DFF_P_, released
       u_bank_4.data_rows\[72\]$_DFF_P_``, then ``2 faults in the scan
       chains``
   * - Chain table, shift bench (``tests/scan_shift_tb.sv``)
     - The same copy given to the bench alone, with the database walk
       skipped
     - ``8 passed, 1 failed`` and ``SCAN SHIFT FAIL`` (chain 3)

Release 1.2 added one check of its own: ``make GRADE=1g contract-views``
refuses to copy a pin order or abstract of the 1 GHz grade that differs from
the committed one, which both grades share. It ran on the grade's first layout
(working tree at commit ``7a73722``), where it passes against the committed
views.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Check
     - Bad input
     - Failing line
   * - Shared views of the grade (``contract-views`` in ``flow/views.mk``)
     - A line appended to the committed ``views/ruff_btb.pins``, then
       restored
     - ``Contract views: build/ruff_btb_1g/views/ruff_btb.pins differs from
       views/ruff_btb.pins, which ruff_btb_1g must match`` and make's
       ``Error 1``

Release 1.3 added two checks of its own, each seen to fail once on the working
tree at commit ``6beab28``: the checksum step of a start database, and the
shared views of an ECO part, which ``make ECO=1 contract-views`` holds to the
committed pin order and abstract as it does for the 1 GHz grade.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Check
     - Bad input
     - Failing line
   * - Start database checksums (``eco/check_start.sh``)
     - The final DEF and netlist of ``ruff_btb`` held to the row of
       ``ruff_btb_1g`` in ``runs/release_1_2.rst``
     - ``START FAIL ruff_btb_1g: final.def md5
       bd28a1cca23cc865d9b5db6351c7b4f7, released
       02675a036e84508084350a11bfc0649c`` and the same for ``final.v``,
       exit 1
   * - Shared views of an ECO part (``contract-views`` in ``flow/views.mk``)
     - A line appended to the committed ``views/ruff_btb.pins``, then
       restored
     - ``Contract views: build/ruff_btb_eco1/views/ruff_btb.pins differs
       from views/ruff_btb.pins, which ruff_btb_eco1 must match`` and make's
       ``Error 1``
