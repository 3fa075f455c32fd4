Release 1.1
===========

Release 1.1 is commit ``f1a7a12``. It holds the design of run
``scan_signoff`` (commit ``49dedb5``, laid out from a clean checkout with
``build/`` empty) and the figures that run wrote to ``runs/signoff.csv``. The
commits between the two change documents, the recorded figures and a make
target that reads a database, and no input of the build. A fresh clone of
``f1a7a12`` was linked to that build, and the release run was::

    signoff run signoff/ruff_btb.toml -j 8 --release --out build/signoff/ruff_btb_release

It took 62 minutes. With ``--release`` an open item fails, and
``signoff/pending`` was empty. ``lock``, which had nothing to judge in
``scan_signoff``, passed here.

::

    PASS  lock, rebuilt, size, structure, design, bench, crossings, coverage
    PASS  equiv, placement, lvs, rtl, gatesim, mutants, electrical, parasitics
    PASS  slack, corners, grid, drc, power, exceptions, constrained, clocks
    PASS  sdc, macros, ir, routing, goals
    PASS  record       32 of 32 items passed, 0 s
    N/A   frozen, antenna, levels, faults
    SIGNOFF PASS ruff_btb: 30 passed; not applicable: frozen, antenna, levels, faults

``record`` compared the run's figures with those of ``scan_signoff`` and
found all 32 within 2%, so every figure of the README's targets table holds
for the release. The own checks ran after ``scan_signoff`` on the same build
and passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - README
     - Release run
   * - Setup slack at SS
     - +115.6 ps
     - +115.6 ps
   * - Hold slack at FF, func and shift
     - +9.8 ps
     - +9.8 ps
   * - Static IR drop, VDD and VSS
     - 1.60%, 2.08%
     - 1.60%, 2.08%
   * - Workload power at TT
     - 113.5 mW
     - 113.5 mW
   * - Die area (goal 76,356 to 76,358 um2)
     - 76,357 um2
     - 76,357 um2
   * - ``evictions_per_cycle``, ``lookups_per_cycle``, latency
     - 0.960, 1.0, 5
     - 0.960, 1.0, 5
   * - ``region_entries_restored``
     - 12
     - 12
