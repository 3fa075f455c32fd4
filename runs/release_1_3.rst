Release 1.3: the release build of the ECO 1 parts
=================================================

Release 1.3 is ECO 1 on both grades: ``ruff_btb_eco1`` (900 MHz) and
``ruff_btb_1g_eco1`` (1 GHz), each a scripted change of its grade's release
1.2 routed database (`eco1 <eco1.rst>`_). This record is the release build of
both parts from one clean checkout. Both parts gave SIGNOFF PASS with
``--record`` and then with ``--release``, with nothing open. Release 1.3 is
commit ``01cbd79``, the checkout on which the last ``--release`` runs were
made (runs 7 and 8); its layout inputs are those of ``ca47d13``, where the
build began, since the commits between change only ``runs/signoff.csv`` and
the docs.

The released grades ``ruff_btb`` and ``ruff_btb_1g`` were not signed off
again. Each ECO part's start database is its grade's layout as make rebuilds
it from this checkout, and the start rule held it to release 1.2's checksums
before the ECO began (below); that ties release 1.3 to release 1.2's sign-off
(`release_1_2 <release_1_2.rst>`_).

The build
---------

A clean checkout of commit ``ca47d13``, a clone of its own beside the
locked files, with the lock copied in (which changed nothing) and ``build/``
linked to an empty folder, held nothing but the commit. Every layout step ran
at 8 threads. The runs were:

1. ``make signoff ECO=1 NUM_THREADS=8 SIGNOFF_FLAGS=--record``, from 21:59 to
   00:21 (142 minutes): the release 1.2 layout of ``ruff_btb`` rebuilt and
   checked, the patched synthesis, the ECO stages to GDS, the views, the
   whole sign-off run with ``-j 8`` (22:18 to 00:18) and the own checks.
   SIGNOFF PASS. Its 30 figures were committed as ``fb2839d``, which changes
   ``runs/signoff.csv`` alone.
2. ``make ECO=1 GRADE=1g NUM_THREADS=8 build/ruff_btb_1g_eco1/final.gds
   views``, beside the first, from 21:59 to about 22:20: the same for the 1
   GHz part, up to its views.
3. ``make signoff ECO=1 GRADE=1g NUM_THREADS=8 SIGNOFF_FLAGS=--record``,
   started at 22:43 beside run 1, and stopped at 23:20, 37 minutes in, when
   the machine's 47 GB of memory ran out (48,073 MB used, 256 MB free): each
   ECO sign-off run's own process keeps about 11 to 13 GB after its
   ``frozen`` check, and the two runs' tools came on top. At least ten checks
   had passed and none had failed (its log was later overwritten by run 4's). Run 1 went on unharmed, and was then alone.
4. ``make signoff ECO=1 GRADE=1g NUM_THREADS=8 SIGNOFF_FLAGS="--record
   --release"``, at 00:19, which sign-off refused at once (``SIGNOFF ERROR:
   CI and releases compare figures with the record; write it in a run of your
   own``). A ``--release`` run of ``ruff_btb_eco1`` started at the same time
   was stopped two minutes in, so that the 1 GHz part's record run could go
   first.
5. ``make signoff ECO=1 GRADE=1g NUM_THREADS=8 SIGNOFF_FLAGS=--record``, at
   commit ``fb2839d``, from 00:21 to 02:11 (110 minutes): the start and
   layout of run 2 found up to date, the whole sign-off run with ``-j 8``
   and the own checks. SIGNOFF PASS. Its 30 figures were committed as
   ``09972ae``, which changes ``runs/signoff.csv`` alone.
6. ``signoff run signoff/ruff_btb_eco1.toml -j 8 --release --out
   build/signoff/ruff_btb_eco1_release``, at commit ``fb2839d``, started
   beside the tail of run 5 at 01:08, once run 5 had passed ``drc``, and
   alone from 02:11, until 02:51 (103 minutes). SIGNOFF PASS with nothing
   open. While it ran, commit ``09972ae`` added the 1 GHz part's rows to
   ``runs/signoff.csv``; the rows of ``ruff_btb_eco1`` that it compared
   stayed as committed.
7. ``signoff run signoff/ruff_btb_1g_eco1.toml -j 8 --release --out
   build/signoff/ruff_btb_1g_eco1_release``, in the next session, in the same
   checkout moved on to commit ``01cbd79`` and with the same build folder,
   from 03:34 to 05:10 (96 minutes), alone. SIGNOFF PASS with nothing open.
8. ``signoff run signoff/ruff_btb_eco1.toml -j 8 --release --out
   build/signoff/ruff_btb_eco1_release_b``, at commit ``01cbd79``, alone,
   from 05:10 to 06:36 (86 minutes): run 6 again, so that both parts' ``--release``
   runs stand on release 1.3's commit. SIGNOFF PASS with nothing open.

Since one ECO sign-off run takes about two hours and two don't fit in memory
side by side, the four runs that the issue asks for take about seven hours
one after another, longer than one session leaves for them. The build folder
was kept between the two sessions. In runs 7 and 8 ``lock`` found none of
the 36 locked files missing or changed, and ``rebuilt`` found the views in
the build equal to the committed ones.

Start databases and layouts
---------------------------

Both start rules printed ``START PASS``. The start databases carry release
1.2's checksums:

.. list-table::
   :header-rows: 1

   * - Start
     - ``final.def`` (md5)
     - ``final.v`` (md5)
     - Same as
   * - ``ruff_btb``
     - ``bd28a1cca23cc865d9b5db6351c7b4f7``
     - ``c4e42174a73f21a2b26f46f4b2f2e639``
     - release 1.2 (and release 1.1)
   * - ``ruff_btb_1g``
     - ``02675a036e84508084350a11bfc0649c``
     - ``8537cdb39f174a70cdfb89cee2a8af71``
     - release 1.2

The ECO layouts of the release build equal those of run ``eco1_chain_order``
byte for byte:

.. list-table::
   :header-rows: 1

   * - Part
     - ``final.def`` (md5)
     - ``final.v`` (md5)
   * - ``ruff_btb_eco1``
     - ``b271543d519b4d48bc06c7157ffcba7c``
     - ``43aeb9a98e172cb4557c370d7c29b0af``
   * - ``ruff_btb_1g_eco1``
     - ``55087b2a3399d154af86787ac96619c7``
     - ``2a04de8cc5c152f2e9691feadfa4c2e0``

So the figures of run ``eco1_chain_order`` in `eco1 <eco1.rst>`_ (the layout
tool's slack, the own proof, scan shift, lookup slack, SLVT share) hold for
the release build.

Sign-off
--------

Each report below is shortened: the report prints one line a check, with
its items and time, and notes under it; here the checks between ``rebuilt``
and ``record`` are grouped by outcome, in the report's order, and the notes
are left out.

``ruff_btb_eco1``, run 1 (``--record``)::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      5 of 5 items passed, 10 s
    PASS  size, design, structure, bench, placement, crossings, coverage
    PASS  equiv, frozen, lvs, rtl, gatesim, mutants, grid, electrical
    PASS  parasitics, slack, corners, power, drc, exceptions, constrained
    PASS  clocks, sdc, macros, ir, routing, goals
    N/A   antenna, levels, faults
    N/A   record       30 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ruff_btb_eco1: 30 passed; not applicable: antenna, levels, faults, record

Its figures against the targets of the issue and the plan:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - ``ruff_btb_eco1``, run 1
   * - Setup at SS, func
     - at least +105.6 ps (release 1.2: +115.6)
     - +130.5 ps, ``u_pack.g_half[1].u_engine.head[1]`` to the row gate's
       enable
   * - Setup at SS, shift
     - at least 0
     - +237.1 ps
   * - Hold at FF, func and shift
     - at least +5 ps
     - +9.9 ps, ``u_regs.read_hold[31]`` to a counter's scan input
   * - Port skew, ``core_clk``, func
     - at most 55.6 ps
     - 17.5 ps at SS (failed at 91.2 ps in run ``eco1_signoff``)
   * - ``frozen``
     - PASS, ``cells_moved`` 0
     - PASS: 2,289 cells added (632 function, 143 repair, 2 tree, 1,512
       spares and ties), 238 removed, 0 resized, 0 moved, 2,479 nets
       rerouted
   * - Outline, LEF, pin order
     - release 1.2's byte for byte
     - equal (``rebuilt``, ``frozen``)
   * - Workload power at TT
     - stated against release 1.2 (113.51 mW, 2.77 mW leakage)
     - 113.53 mW, of it 2.77 mW leakage
   * - Static IR drop
     - at most 3% a rail
     - 1.60% VDD, 2.08% VSS
   * - Routing
     - M7 and below
     - 0 nets above M7, 0 violations
   * - Bench
     - latency 5, 1.0 lookups and at least 0.5 evictions a cycle
     - 5, 1.0, 0.96
   * - ``equiv``, ``rtl``
     - pass
     - pass; ``rtl`` leaves two CAM registers to 64 random runs
   * - Mutants, coverage
     - the limits
     - 29 of 30 and 19 of 20 caught; 99.87% lines, 99.81% branches

The own checks of run 1 passed: the floorplan check (utilization 50.66%,
nine chains of 2,387 to 2,456 flops and one of 77, every flop chained but the
108 spare flops), SLVT 3.5% of the 80,619 logic cells, lookup slack of 250.2
to 345.9 ps (worst bank 2), both timing models within their bounds at SS and
FF, scan shift of all nine chains on the part's chain table, and reset from X.

``ruff_btb_1g_eco1``, run 5 (``--record``)::

    PASS  lock         3 of 3 items passed, 4 s
    PASS  rebuilt      5 of 5 items passed, 8 s
    PASS  size, structure, bench, design, placement, crossings, equiv
    PASS  coverage, frozen, rtl, gatesim, lvs, mutants, grid, parasitics
    PASS  power, electrical, slack, corners, drc, exceptions, constrained
    PASS  clocks, sdc, macros, ir, routing, goals
    N/A   antenna, levels, faults
    N/A   record       30 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ruff_btb_1g_eco1: 30 passed; not applicable: antenna, levels, faults, record

It is the 1 GHz part's first whole sign-off run; before it, the part had
been judged only in partial runs (``eco1_signoff``). Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - ``ruff_btb_1g_eco1``, run 5
   * - Setup at SS, func
     - at least +23.9 ps (release 1.2: +33.9)
     - +33.9 ps, ``llc_rsp_valid`` to the response gate's enable, as in
       release 1.2
   * - Setup at SS, shift
     - at least 0
     - +182.3 ps
   * - Hold at FF, func and shift
     - at least +5 ps
     - +8.4 ps, ``llc_rsp_data[253]`` to its register
   * - Port skew, ``core_clk``, func
     - at most 50 ps
     - 26.2 ps at SS
   * - ``frozen``
     - PASS, ``cells_moved`` 0
     - PASS: 2,290 cells added (651 function, 125 repair, 2 tree, 1,512
       spares and ties), 237 removed, 0 resized, 0 moved, 2,562 nets
       rerouted
   * - Outline, LEF, pin order
     - release 1.2's byte for byte
     - equal (``rebuilt``, ``frozen``)
   * - Workload power at TT
     - stated against release 1.2 (125.20 mW, 2.757 mW leakage)
     - 125.23 mW, of it 2.758 mW leakage
   * - Static IR drop
     - at most 3% a rail
     - 1.77% VDD, 2.31% VSS (release 1.2: 2.30%)
   * - Routing
     - M7 and below
     - 0 nets above M7, 0 violations
   * - Bench
     - latency 5, 1.0 lookups and at least 0.5 evictions a cycle
     - 5, 1.0, 0.95
   * - ``equiv``, ``rtl``
     - pass
     - pass; ``rtl`` leaves two CAM registers to 64 random runs
   * - Mutants, coverage
     - the limits
     - 29 of 30 and 19 of 20 caught; 99.87% lines, 99.81% branches

The own checks of run 5 passed: the floorplan check (utilization 50.43%,
chain 7 at 2,456 flops), SLVT 2.8% of the 80,093 logic cells, lookup slack
of 173.3 to 233.5 ps at 1,000 ps (worst bank 4), both timing models within
their bounds at SS and FF, scan shift of all nine chains on the part's chain
table, and reset from X.

In both parts the two of sign-off's mutants that survive are the released
ones in the victim lanes, which need five victims in one cycle; none of the
drawn mutants in the new code survived.

``--release``, ``ruff_btb_eco1``, run 6::

    PASS  lock         3 of 3 items passed
    PASS  rebuilt      5 of 5 items passed
    PASS  size, structure, design, bench, placement, coverage, crossings
    PASS  equiv, frozen, gatesim, lvs, mutants, rtl, power, grid, drc, ir
    PASS  macros, electrical, parasitics, slack, corners, exceptions
    PASS  constrained, clocks, sdc, routing, goals
    N/A   antenna, levels, faults
    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF PASS ruff_btb_eco1: 31 passed; not applicable: antenna, levels, faults

With ``--release`` an open item fails, and ``signoff/pending`` was empty.
``record`` found every figure of the build equal to the part's rows from run
1: setup +130.54 ps, hold +9.887 ps, 113.53 mW and 13,677 um2 of cells among
them.

``--release``, ``ruff_btb_1g_eco1``, run 7::

    PASS  lock         3 of 3 items passed, 4 s
    PASS  rebuilt      5 of 5 items passed, 7 s
    PASS  size, structure, bench, design, crossings, equiv, coverage, frozen
    PASS  lvs, rtl, gatesim, placement, grid, mutants, electrical
    PASS  parasitics, slack, corners, power, drc, macros, exceptions
    PASS  constrained, clocks, sdc, ir, routing, goals
    N/A   antenna, levels, faults
    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF PASS ruff_btb_1g_eco1: 31 passed; not applicable: antenna, levels, faults

``record`` found every figure of the build equal to the part's rows from run
5: setup +33.857 ps, hold +8.39 ps, 125.23 mW and 13,514 um2 of cells among
them. ``signoff/pending`` was empty, so nothing was open.

``--release``, ``ruff_btb_eco1``, run 8::

    PASS  lock         3 of 3 items passed, 4 s
    PASS  rebuilt      5 of 5 items passed, 8 s
    PASS  size, structure, bench, placement, design, crossings, equiv
    PASS  coverage, frozen, rtl, gatesim, lvs, grid, mutants, power
    PASS  parasitics, electrical, slack, corners, ir, drc, macros
    PASS  exceptions, clocks, constrained, sdc, routing, goals
    N/A   antenna, levels, faults
    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF PASS ruff_btb_eco1: 31 passed; not applicable: antenna, levels, faults

As in run 6, ``record`` found every figure equal to the part's rows from
run 1 (setup +130.54 ps, hold +9.887 ps, 113.53 mW, 13,677 um2 of cells).

Further checks on the release build
-----------------------------------

- ``make ECO=1 eco-equiv`` and ``make ECO=1 GRADE=1g eco-equiv``: the
  project's own proof of each part's whole final netlist against the patched
  RTL, with ``scan_en`` held at 0 and the scan outputs removed, gave
  ``Verdict: EQUIVALENT (exit 0)`` for both, in about a minute each.
