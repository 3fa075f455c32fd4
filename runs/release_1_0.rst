Release 1.0
===========

Release 1.0 is commit ``a527592``. It holds the design of run
``merge_signoff`` (commit ``d36d2ec``, laid out from a clean checkout with
``build/`` empty) and the figures that run wrote to ``runs/signoff.csv``. The
commits between the two change documents and the recorded figures only, and
no input of the build. On the same build the release run was::

    signoff run signoff/ruff_btb.toml --release -j 10 --out build/signoff/release

It took 63 minutes. With ``--release`` an open item fails, and
``signoff/pending`` was empty.

::

    PASS  lock, rebuilt, size, design, structure, bench, placement, crossings
    PASS  equiv, coverage, grid, rtl, gatesim, mutants, drc, parasitics
    PASS  electrical, slack, corners, lvs, exceptions, constrained, clocks
    PASS  sdc, macros, power, ir, routing, goals
    PASS  record       32 of 32 items passed, 0 s
    N/A   frozen, antenna, levels, faults
    SIGNOFF PASS ruff_btb: 30 passed; not applicable: frozen, antenna, levels, faults

``record`` compared the run's figures with those of ``merge_signoff`` and
found all 32 within 2%, so every figure of the README's targets table holds
for the release. The own checks ran after ``merge_signoff`` on the same build
and passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - README
     - Release run
   * - Setup slack at SS
     - +127.1 ps
     - +127.1 ps
   * - Hold slack at FF
     - +10.0 ps
     - +10.0 ps
   * - Static IR drop, VDD and VSS
     - 1.60%, 2.08%
     - 1.60%, 2.08%
   * - Die area (goal 76,356 to 76,358 um2)
     - 76,357 um2
     - 76,357 um2
   * - ``evictions_per_cycle``, ``lookups_per_cycle``, latency
     - 0.960, 1.0, 5
     - 0.960, 1.0, 5
   * - ``region_entries_restored``
     - 12
     - 12
