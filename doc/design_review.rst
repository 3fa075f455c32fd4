Ruff-BTB design review
======================

The plan was reviewed before any design work, from the requirements and the
plan alone. Each finding below is a concrete failing case, and the plan was
corrected for all of them except DR-10 and SR-4, which are accepted for the
reason given. Cases SR-1 to SR-4 come from a later reading of the plan against
*Ruff-BTB interface* and were handled in the same way. Bench figures in the
last column come from the bench runs under sign-off at commit ``1f560dc``, and
the flow runs are those listed in *Runs*.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - DR-1
     - Evictions arrive at 0.5 a cycle from 32 rotating regions, more than the
       CAM holds. Each group closes with one entry and costs four line-store
       accesses, two filter accesses and two request beats, which leaves
       nothing for victims or group reads.
     - High
     - A half's first slot is written without a read, new lines start in the
       less busy half, and only used halves are read out. The filter is
       written only for absent regions. Above eight closed lines, one-entry
       groups are dropped and counted and ``evict_ready`` stays high. The
       plan gives the budget against entries per group and defines the
       sustained workload.
     - Bench runs ``workload`` (0.952 evictions per cycle) and
       ``regions32`` (1.0 per cycle, 2,702 entries dropped and read back)
   * - DR-2
     - An install reads and then writes its bank, which holds the port for
       two cycles. Width 6 then needs three cycles for a group instead of
       two, and at width 4 the last write lands in cycle 4.
     - Medium
     - The bound is ceil(12 / ``INSTALL_WIDTH``) issue cycles with the best
       spread and the last write one cycle later, with at most four installs
       per cycle. The trial synthesis covered widths 2 to 4, and width 2 was
       chosen, so a group issues in 6 cycles and installs are capped at 2 per
       cycle.
     - Run ``synth_install_width``. Bench run ``installs``, a spread group
       found whole 8 cycles after its last beat and a bank-0 group after
       52
   * - DR-3
     - A loop inside one 32-byte block looks up the same bank in each cycle.
       The install there cannot start, its staging line is not freed, and
       all fills stop.
     - High
     - Each bank has a two-entry install buffer, and the unpacker goes on to
       other banks. An entry that waits 32 cycles is dropped and counted in
       ``INSTALLS_DROPPED``.
     - Bench run ``fetchloop``
   * - DR-4
     - Only installs write the tag and filter macros, whose valid bits are
       unknown after power-on. The first lookup returns unknown hits and the
       first install can spill a random entry. The kit's models also merge a
       write into the old word.
     - High
     - ``btb_init`` clears all rows of the tag macros and the filter after
       each core reset while the ports are held. The project simulates with
       its plain-write models of the four macro types.
     - Bench run ``core_reset`` in the four-state simulator, with a lookup
       and a miss in the first cycle after the walk. Sign-off's netlist runs
       of the bench from all-ones contents. Bench run ``installs``, a third
       entry into a full set
   * - DR-5
     - A core reset alone arrives with two group reads and a line write
       outstanding. A credit returned during the reset is lost or counted
       twice, and the first response afterwards lands in the wrong staging
       line.
     - High
     - A core reset also resets the LLC's side of the port, stated as an
       integration requirement in *Ruff-BTB interface*. The message model
       includes a reset with messages in flight.
     - Protocol model ``llc_messages`` (credits within their depth, each beat
       reserved, across a reset). Bench runs ``core_reset`` and
       ``model_cases`` (reset with a slow LLC side)
   * - DR-6
     - A counter read is acknowledged on the core side, and the core reset
       falls one cycle later. The acknowledge reaches ``cfg_ack`` while the
       read-data register has already been cleared.
     - Medium
     - The acknowledge and read-data holding registers have no reset and
       follow the request alone, so an acknowledged access completes with
       its data. No access starts during reset or the clear walk.
     - Bench runs ``core_reset`` (resets at eight offsets after a register
       request, access in the first cycle after the walk) and ``cfg_reset``
   * - DR-7
     - Eight back-to-back responses write staging half 0 and half 1 in
       alternate cycles. The unpacker needs both halves in one cycle and
       cannot start before the burst ends.
     - Medium
     - Beat 0 is held in a 256-bit register and both halves are written with
       beat 1, which leaves alternate cycles to the unpacker.
     - Bench run ``installs``, first entry of the first line found 11 cycles
       after its last beat, before the burst ends
   * - DR-8
     - A cell estimate of 5,500 um2 leaves too little area for about 11,000
       scan flops and omits hold buffers and taps. With about 7,300 um2 the
       first outline of 364 x 166 um is at 51% instead of 48%.
     - Medium
     - Cells are planned at about 7,300 um2 and the outline at about
       375 x 171 um, set at RTL freeze from the placed area. The placed cells
       came to 10,673 um2, which puts that core at 54%. At RTL freeze the
       outline becomes about 397 x 181 um at 48%.
     - Run ``synth_install_width`` (cells by unit), run ``place_first``
       (placed cell area and utilization)
   * - DR-9
     - The bank columns and the south strip fill the whole height, and over
       the macros only M6 runs east to west. Per-bank install and victim
       ports need about 1,650 wires, 135% of M6 over the array.
     - Medium
     - Broadcast install lanes and four victim lanes (about 830 wires at
       width 4, 620 at the chosen width of 2) run in a channel between the
       array and the strip, 22 um at the frozen outline, with M6 above. The
       placement fences each bank pair's logic into its channel, so that the
       return wires do not cross the macros on M6.
     - Global route of run ``route_freeze``, zero overflow (congestion map
       in ``doc/images/ruff_btb_congestion.png``)
   * - DR-10
     - A region's twelve entries are read back, installed and later
       displaced one at a time. Each displaced entry closes a one-entry group
       that replaces the region's line, and the LLC copy shrinks to the last
       small group.
     - Medium
     - Accepted. A merge needs a read of the line before each partial write,
       which doubles the request traffic that DR-1 shows to be binding. The
       loss costs capacity and is not a functional error. The plan states
       that the newest group replaces the line, and ``LINES_REPLACED``
       counts such writes.
     - Bench run ``installs``, the second miss installs the newest group
       and nothing else
   * - SR-1
     - The 34-bit base takes two 32-bit writes. A line issued between them,
       or a closed line that drains after the block is disabled, is written
       at a mix of old and new base bits, outside the reserved area.
     - High
     - ``BASE`` is written only while ``CTRL`` is zero and the block is idle
       apart from a filter clear, and a write at any other time is ignored.
       Clearing ``spill_en`` discards open groups, and closed lines drain at
       the current base. A performed base write clears the filter, and one
       that lands during that clear starts it again.
     - Bench run ``collisions``, a base write while busy is ignored, then
       disable, poll idle, move the base and fill at the new base
   * - SR-2
     - The unit and start value of the LLC credits were open. With one
       credit per line write, the second beat can be sent without room and
       beats are lost.
     - High
     - One credit per beat in both directions, and a write starts only with
       two credits. The request count is 8 and the response count 4 at the
       end of core reset, with no initial credit pulses.
     - Every bench run, which fails on a beat sent without a credit. Bench
       runs ``limits`` (credits withheld under full traffic), ``core_reset``
       (a line write waiting for credits at the reset) and ``model_cases``
   * - SR-3
     - Installs deferred by lookups let five banks displace entries in one
       cycle, and only four victim lanes exist.
     - Medium
     - Each bank holds its victim register until a round-robin lane grant.
       A second victim that arrives before the grant is dropped and counted
       in ``VICTIMS_DROPPED``.
     - Bench runs ``workload``, ``regions32`` and ``random``, with every
       counter checked against the pins. No run forces five victims in one
       cycle: at ``INSTALL_WIDTH`` = 2 at most four banks write in one cycle,
       so the case cannot arise, and the two mutants that only it would
       show survive.
   * - SR-4
     - Single victims of one region each close a one-entry group that
       replaces the region's full line, and the LLC copy shrinks.
     - Medium
     - Accepted for now and kept open, as DR-10. A merge needs a line read
       before each partial write, which adds to the request traffic that
       DR-1 shows to be binding. A later change will be judged against the
       workload figures.
     - Bench run ``installs``, the DR-10 case
