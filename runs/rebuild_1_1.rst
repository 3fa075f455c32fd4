The 900 MHz grade rebuilt at release 1.2
========================================

Release 1.2 passes the ``core_clk`` period to the constraints and scripts as
a variable whose default is release 1.1's 1,111 ps, and adds the 1 GHz grade
beside ``ruff_btb``. This run holds ``ruff_btb`` to release 1.1 (review case
R12-2). In the same clean checkout of commit ``7a73722`` as run
``grade_1g_signoff``, beside the locked files, right after that run::

    make signoff NUM_THREADS=8

It took 61 minutes: synthesis, layout to GDS, the views, the whole sign-off
run of ``signoff/ruff_btb.toml`` with ``-j 8`` and the own checks.

The final DEF and netlist are release 1.1's byte for byte: md5
``bd28a1cca23cc865d9b5db6351c7b4f7`` and
``c4e42174a73f21a2b26f46f4b2f2e639``, the same as the build of run
``scan_signoff``. The working tree at commit ``e280539`` gave the same two
files before, and ``make views`` there gave the committed pin order, LEF and
Liberty views unchanged.

::

    PASS  lock         3 of 3 items passed
    PASS  rebuilt      5 of 5 items passed
    PASS  size, structure, design, bench, equiv, coverage, crossings
    PASS  placement, grid, lvs, rtl, routing, gatesim, mutants, drc
    PASS  electrical, parasitics, slack, corners, ir, power, macros
    PASS  exceptions, constrained, clocks, sdc, goals
    PASS  record       32 of 32 items passed
    N/A   frozen, antenna, levels, faults
    SIGNOFF PASS ruff_btb: 30 passed; not applicable: frozen, antenna, levels, faults

``record`` compared every figure with release 1.1's rows of
``runs/signoff.csv`` and found each equal to it: setup +115.6 ps at SS, hold
+9.8 ps at FF, 113.51 mW, 65,615 synthesized cells, 13,472 um2 of cells and
1.2717 m of wire among them. ``rebuilt`` found the pin order, LEF and the three
Liberty views equal to the committed ones. The own checks passed on the same
build.
