Release 1.2
===========

Release 1.2 is commit ``ef4ccd7``. It holds both speed grades: ``ruff_btb``
at 900 MHz, unchanged from release 1.1, and ``ruff_btb_1g`` at 1 GHz. Both
were built and judged in one clean checkout of that commit, and this record
is the first commit after it. The commits between ``7a73722`` (runs
``grade_1g_signoff`` and ``rebuild_1_1``) and ``ef4ccd7`` change documents,
the notes script, the contract-views guard and the recorded figures of the
grade, and no input of the layout.

The build
---------

A clean checkout of commit ``ef4ccd7``, a clone of its own beside the locked
files with ``build/`` linked to an empty folder, held nothing but the
commit. The runs, all at 8 threads, were:

1. ``make signoff GRADE=1g NUM_THREADS=8 SIGNOFF_FLAGS=--record``, from
   09:40 to 11:27 (106 minutes): synthesis at 1,000 ps, the layout to GDS
   with its ECO stage, the grade's views, the whole sign-off run with
   ``-j 8`` and the own checks.
2. ``make build/ruff_btb/final.gds views NUM_THREADS=8``, beside the first,
   from 09:40 to 09:49: the layout and views of ``ruff_btb``.
3. ``make signoff NUM_THREADS=8``, from 11:02 to 13:01 (119 minutes), which found the
   layout and views of the second run up to date and ran the sign-off run and
   the own checks.
4. ``signoff run signoff/ruff_btb_1g.toml -j 8 --release --out
   build/signoff/ruff_btb_1g_release``, on the first run's build, from 11:27
   to 13:35 (128 minutes).
5. ``signoff run signoff/ruff_btb.toml -j 8 --release --out
   build/signoff/ruff_btb_release``, on the third run's build, from
   13:01 to 15:11 (130 minutes).

To save time, each run after the first started while another was still
going: run 2 beside run 1, run 3 beside the end of run 1 and beside run 4,
and run 5 beside the end of run 4. Both layouts were made at a fixed 8
threads, so the overlap changed no result; it slowed the sign-off runs, whose
timing audits ran single-threaded for 30 to 45 minutes each. The working tree
stayed clean throughout: the ``--record`` run wrote the same 30 figures of
``ruff_btb_1g`` that ``runs/signoff.csv`` already held.

Both layouts repeat their signed-off ones byte for byte:

.. list-table::
   :header-rows: 1

   * - Build
     - ``final.def`` (md5)
     - ``final.v`` (md5)
     - Same as
   * - ``ruff_btb``
     - ``bd28a1cca23cc865d9b5db6351c7b4f7``
     - ``c4e42174a73f21a2b26f46f4b2f2e639``
     - release 1.1 (``scan_signoff``) and ``rebuild_1_1``
   * - ``ruff_btb_1g``
     - ``02675a036e84508084350a11bfc0649c``
     - ``8537cdb39f174a70cdfb89cee2a8af71``
     - ``grade_1g_trial1`` and ``grade_1g_signoff``

So every figure of the README's two targets tables, which name those runs,
holds for the release build.

Sign-off
--------

``ruff_btb_1g``, run 1 (``--record``)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      5 of 5 items passed, 8 s
    PASS  size, structure, design, bench, coverage, equiv, crossings
    PASS  placement, grid, rtl, gatesim, lvs, power, mutants, drc
    PASS  electrical, parasitics, slack, corners, exceptions, constrained
    PASS  clocks, sdc, macros, ir, routing, goals
    N/A   antenna, levels, faults
    N/A   record       30 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ruff_btb_1g: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures: setup +33.86 ps at SS, hold +7.66 ps at FF, 125.2 mW, 66,329
synthesized cells, 13,308 um2 of cells, 1.2816 m of wire, 83,748 timed
endpoints, 0.95 evictions a cycle. The own checks passed: the floorplan
check (utilization 50.16%, nine chains of 2,387 or 2,388 flops and one of
77), SLVT 2.7% of the 78,040 logic cells, lookup slack of 173.4 to 233.9 ps
at 1,000 ps (worst bank 4), both timing models within their bounds at SS and
FF, scan shift of all nine chains and reset from X.

``ruff_btb``, run 3::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      5 of 5 items passed, 6 s
    PASS  size, structure, design, bench, placement, coverage, crossings
    PASS  equiv, rtl, gatesim, mutants, lvs, grid, electrical, parasitics
    PASS  slack, corners, drc, power, exceptions, constrained, clocks, sdc
    PASS  macros, ir, routing, goals
    N/A   antenna, levels, faults
    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF PASS ruff_btb: 30 passed; not applicable: frozen, antenna, levels, faults

``record`` found every figure equal to release 1.1's: setup +115.6 ps at SS,
hold +9.8 ps at FF, 113.51 mW, 65,615 synthesized cells, 13,472 um2 of cells
and 1.2717 m of wire. The own checks passed: the floorplan check, SLVT 3.5%
of the 78,568 logic cells, lookup slack of 250.5 to 345.9 ps at 1,111 ps, both
timing models within their bounds, scan shift of all nine chains and reset
from X.

``--release``, ``ruff_btb_1g``, run 4::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 8 s
    PASS  size, structure, design, bench, coverage, crossings, equiv, rtl
    PASS  gatesim, lvs, grid, mutants, power, placement, drc, macros
    PASS  electrical, parasitics, slack, corners, ir, exceptions
    PASS  constrained, clocks, sdc, routing, goals
    N/A   antenna, levels, faults
    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF PASS ruff_btb_1g: 30 passed; not applicable: frozen, antenna, levels, faults

Here ``record`` compared the build's 30 figures with the grade's rows of
``runs/signoff.csv`` and found each equal to its row: setup +33.86 ps, hold
+7.66 ps, 125.2 mW, 13,308 um2 of cells among them.

``--release``, ``ruff_btb``, run 5::

    PASS  lock         3 of 3 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      5 of 5 items passed, 8 s
    PASS  design, size, structure, bench, coverage, equiv, rtl, gatesim
    PASS  mutants, grid, electrical, parasitics, slack, corners, placement
    PASS  power, crossings, drc, lvs, exceptions, constrained, clocks, sdc
    PASS  macros, ir, routing, goals
    N/A   antenna, levels, faults
    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF PASS ruff_btb: 30 passed; not applicable: frozen, antenna, levels, faults

With ``--release`` an open item fails, and ``signoff/pending`` was empty.

Further checks on the grade's release build
-------------------------------------------

- ``make GRADE=1g cell-census CENSUS_DATABASE=build/ruff_btb_1g/final.odb``:
  78,040 logic cells, of them 65,895 synthesized (19,178 scan flops), 4,408
  slew, 2,632 setup and 396 remapped, 1,510 clock buffers, 1,088 port
  buffers, and hold cells of 825 between flops, 517 at SRAM inputs, 683 at
  ports and 31 on scan links.
- ``make GRADE=1g scan-links SPEF=build/ruff_btb_1g/final.spef``: the scan
  links sorted by clock gate, written to the build.
- ``make GRADE=1g equiv EQUIV_NETLIST=build/ruff_btb_1g/final.v``: the
  project's own equivalence check proved the grade's final netlist equal to
  the RTL, with ``scan_en`` held at 0 and the scan outputs removed, in about
  a minute (``Verdict: EQUIVALENT (exit 0)``). Sign-off's ``rtl`` check leaves
  two CAM registers of the grade to random runs, so this is the proof of the
  whole netlist.
