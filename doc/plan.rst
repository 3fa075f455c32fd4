Ruff-BTB plan
=============

Ruff-BTB is the second-level branch target buffer of the core's front end. It
answers one fetch address in each cycle from a target store of 4,096 entries in
eight banks. More of the program's branches are kept in reserved ways of the
last-level cache (LLC). Entries that leave the first-level buffer, and entries
that the block displaces itself, are packed by 4 KB code region into 64-byte
lines and written to the LLC. An instruction-cache miss in a region that was
spilled reads its line back, and its entries are installed into the banks.

The block is one flat level in ASAP7 with 21 SRAM macros, about 65,300 cells
from synthesis and about 85,300 as placed, clocked by ``core_clk`` at 900 MHz. A second speed grade,
``ruff_btb_1g``, is the same block at 1 GHz (see `Speed grades`_). A 32-bit register port on
``cfg_clk`` holds the reserved-way base, the enables and the event counters.
The pins, formats, registers, collision outcomes and reset behaviour are
specified in *Ruff-BTB interface*, and this plan refers to its sections instead
of repeating them.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Module
     - Job
     - Macros
   * - ``btb_lookup``
     - Fetch register, address broadcast to the banks, OR of the bank
       returns, prediction registers, lookup events
     - none
   * - ``btb_bank`` (8)
     - Port arbitration with lookups first, way compare, two-entry install
       buffer, install read-modify-write, victim register
     - one 256x128 data, one 256x64 tag
   * - ``btb_victim_lanes``
     - Round-robin grant of the eight victim registers onto four victim
       lanes
     - none
   * - ``btb_pack``
     - Eviction input registers, eviction and victim queues
       (``btb_pack_queue``), 16-entry region CAM and slot encoder
       (``btb_pack_cam``), one slot-write engine per line-store half
       (``btb_pack_engine``), outgoing queue (``btb_pack_outgoing``),
       merge unit (``btb_pack_merge``)
     - two 64x256 (line store)
   * - ``btb_filter``
     - Spilled-region filter, miss lookup, group read requests, probes of
       closed lines, learning of written regions
     - one 256x32
   * - ``btb_llc``
     - Request arbitration, request and response credits, request and
       response beat registers
     - none
   * - ``btb_unpack``
     - Staging store and its region table, header check and entry rebuild
       of each half (``btb_unpack_half``), install issue and lanes
       (``btb_unpack_issue``)
     - two 64x256 (staging store)
   * - ``btb_regs``
     - Register port on ``cfg_clk``, handshake crossing, ``CTRL``, ``BASE``,
       ``STATUS`` and the event counters
     - none
   * - ``btb_init``
     - Clear walk of the tag macros and the filter macro
     - none

Each macro, clock gate and synchronizer is reached through a wrapper, and the
units name no kit cell.

.. list-table::
   :header-rows: 1
   :widths: 22 22 18 14 24

   * - Wrapper
     - Kit cell
     - Size (um)
     - Count
     - Use
   * - ``btb_sram_256x128``
     - ``fakeram_256x128``
     - 16.72 x 84
     - 8
     - Data ways, two 64-bit entries a row
   * - ``btb_sram_256x64``
     - ``fakeram_256x64``
     - 16.72 x 42
     - 8
     - Tag ways, two 32-bit tag ways a row
   * - ``btb_sram_64x256``
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 4
     - Line store halves 0 and 1, staging halves 0 and 1
   * - ``btb_sram_256x32``
     - ``fakeram7_256x32``
     - 8.36 x 42
     - 1
     - Filter
   * - ``btb_clock_gate``
     - ICGx1
     -
     -
     - Register banks with a load enable
   * - ``btb_sync``
     - two scan flops
     -
     - 4
     - Both resets, the register request and the acknowledge

The 21 macros are single-port and have no write mask. They read in 218 ps and
need 50 ps of setup and hold at their inputs. The kit gives them a typical view
only. They are therefore timed with a 10% derate, and all figures in this plan
that rest on them are estimates. Some of the kit's behavioural models are
missing, and the others merge a write into the old word. The project has a
plain-write model of each of the four types for simulation instead, and the
sign-off configuration names them.

The hierarchy is shallow. Each wrapper is one level below the unit that uses
it, and ``btb_clock_gate`` appears inside each unit that has gated banks.

.. code-block:: text

   ruff_btb
     btb_sync            core_rst_n, cfg_rst_n
     btb_init
     btb_regs
       btb_sync          request, acknowledge
     btb_lookup
     btb_bank  x8
       btb_sram_256x128  data
       btb_sram_256x64   tag
     btb_victim_lanes
     btb_pack
       btb_pack_queue    eviction queue, victim queue
       btb_pack_cam
       btb_pack_engine   x2, one per half
       btb_sram_64x256   x2, line store
       btb_pack_outgoing
     btb_filter
       btb_sram_256x32
     btb_llc
     btb_unpack
       btb_sram_64x256   x2, staging store
       btb_unpack_half   x2
       btb_unpack_issue

Lookup
------

A lookup uses one bank, chosen by ``fetch_addr[7:5]``, and takes five register
stages, placed where the floorplan needs them.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Edge
     - Where
     - Registered at this edge
   * - n
     - South strip
     - Fetch register, broadcast to all eight banks. ``fetch_valid`` is
       taken as low during reset and the clear walk.
   * - n+1
     - Bank channel
     - The addressed bank's data and tag macros capture the set. The bank
       also registers the compare bits of the address.
   * - n+2
     - Bank channel
     - Both ways compared. Return valid, the two hits and the two entries,
       each entry forced to zero unless its way hits.
   * - n+3
     - South strip
     - OR of the eight bank returns. A bank that served no lookup returns
       zeros, and the OR needs no select.
   * - n+4
     - South strip
     - Output registers ``pred_valid``, ``pred_hit``, ``pred_entry0`` and
       ``pred_entry1``
   * - n+5
     - Front end
     - The prediction is sampled.

Latency is counted from the rising edge at which the block samples
``fetch_valid`` (edge n) to the rising edge at which the front end samples the
prediction (edge n+5). That is five cycles, and the bench reports the largest
difference it sees as ``lookup_latency_cycles``. The figure has no term for
contention, because a lookup always takes its bank's macros and an install
waits. Each of the five cycles carries a long wire leg, a macro read or a port
budget (see `Timing budgets`_), and no register can be added to the path within
the bound. A lookup does not write the macros.

Target store
------------

Index and hit
~~~~~~~~~~~~~

An entry is stored in bank ``pc[7:5]``, row ``{pc[17:12], pc[9:8]}``, in one of
two ways. The tag way keeps ``pc[47:18]`` with a valid bit and a ``recent``
bit, and the data way keeps the target, type, confidence and the full
``pc[11:0]``. The fields are laid out in the Formats section of *Ruff-BTB
interface*. The tag, the row and the offset field together hold all bits of
``pc``, and a stored entry can be turned back into a full eviction entry. A way
hits when it is valid, its tag equals ``fetch_addr[47:18]`` and its offset bits
[11:10] equal ``fetch_addr[11:10]``. Bits [4:0] are not compared. A hit
therefore names a branch in the 32-byte fetch block, and both ways may hit.

Installs
~~~~~~~~

An install is a read-modify-write of one row pair. The bank reads the data and
tag rows of the entry's set in one access, keeps them in a register, and writes
both rows back in a later access. Each access needs a cycle in which no lookup
uses the bank. The way is chosen in this order:

#. the way that holds the same branch (valid, tag equal, offset equal to
   ``pc[11:0]``),
#. an invalid way, way 0 first,
#. the way whose ``recent`` bit is 0, way 0 when both are 0.

The written way gets valid and ``recent`` set, and the other way keeps its
contents with ``recent`` cleared. Lookups leave the replacement state
unchanged.

Each bank has a two-entry install buffer. It performs one install at a time,
and the second entry reads its set only after the first has written. Two
installs to one set therefore see each other. A full buffer lowers the bank's
registered ``install_ready``, and the unpacker sends it nothing until there is
room. An entry that has not been written 32 cycles after it entered the buffer
is dropped and counted in ``INSTALLS_DROPPED``. With lookups spread over the
banks, an install waits a few cycles at most, and 32 cycles is reached only
when the fetch stream stays on one bank, as a loop inside one 32-byte block
does. The bound keeps such a loop from holding the unpacker. The two buffered
entries time out together, and a line with all twelve entries in the blocked
bank leaves the staging store after about 6 x 32 = 192 cycles. The lines behind
it wait no longer than that, and then fill normally.

Victims
~~~~~~~

When the chosen way is valid and holds another branch, its entry is displaced.
The bank rebuilds its ``pc`` from the tag (``pc[47:18]``), the upper six row
bits (``pc[17:12]``) and the stored offset (``pc[11:0]``). The lower row bits
(``pc[9:8]``) and the bank number (``pc[7:5]``) are already part of the offset.
The displaced entry is counted in ``VICTIMS`` and loaded into the bank's victim
register.

Because lookups defer installs, up to eight banks can displace an entry in one
cycle, while four victim lanes carry them to the packer. Each bank therefore
holds its victim register until ``btb_victim_lanes`` grants it a lane. The
grant is round-robin over the eight registers, up to four per cycle, and a
waiting register is granted within two cycles. A bank displaces at most one
entry every two cycles, because each install takes two accesses. If a second
victim still finds the register full, the new one is dropped and counted in
``VICTIMS_DROPPED``, because holding it would stall the install. The lanes push
into the packer's victim queue without back-pressure. This covers the case of
five or more banks displacing entries in one cycle (*Ruff-BTB design review*,
SR-3).

Spill path
----------

Queues and packing pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The eviction lanes enter input registers in ``btb_pack`` and a four-entry
eviction queue. ``evict_ready`` is high while the queue has room for two
entries. The victim queue holds eight entries and takes up to four pushes a
cycle from the victim lanes. A victim that finds it full is dropped and
counted, and victims cannot stall installs. The packing pipeline takes one
entry per cycle, alternating between the two queues when both hold entries.
Evictions therefore get at least half of the entries that the pipeline moves,
and ``evictions_per_cycle`` reaches 0.5 while victims are waiting only if the
pipeline moves one entry in each cycle.

Open groups
~~~~~~~~~~~

A 16-entry region CAM holds the open groups. Each CAM entry keeps the region
(``pc[47:12]``), the slots used, the far marks and the line that holds the
group. An entry whose region hits joins that group. An entry whose region
misses takes a free CAM entry and a free line, or else reclaims the oldest open
group, which closes. A group also closes when its twelve slots are full, or
when its second half is full after a far entry left a slot of the first half
unused.

A group fills the half that it starts in, slot by slot, and then the other
half. Bit [8] of a half's header marks the half that the group filled first,
and bits [7:3] mark the far pairs, as the Formats section of *Ruff-BTB
interface* lays out. A far target takes two adjacent slots of one half. A far
entry that does not fit in the group's current half moves to the other half
when that half is still empty. Otherwise the group closes and the far entry is
dropped and counted in ``ENTRIES_DROPPED``.

Line store
~~~~~~~~~~

Open and closed lines share a 64-line store of two macros, one for half 0 and
one for half 1, with a free-line pool. Each macro row is one half-line. The
macros have no write mask, and adding a slot means reading its row and writing
the whole row back, two accesses of one macro. Each half has its own engine,
which takes the slot writes in order from an eight-entry queue and keeps the
row that it changed last in a register. Four rules keep the cost down:

* A half's first slot needs no read, because a header count of zero marks
  the rest of the row as unused.
* The row register is written back only when a slot of another row comes
  up, so consecutive slots of one row share one write. An outgoing line whose
  row is still in the register is sent from it, and that row is not written
  back.
* A new line starts in the half that holds fewer open groups, to spread the
  writes over both macros.
* When a line goes out, only the halves that hold slots are read. An empty
  half goes out as a header with count 0 and the line's check bits, and zero
  slots.

Closed lines wait in a 24-line outgoing queue for ``btb_llc``, and each leaves
as one line write of two beats, once the slot writes of that line are done.
A closed line is in one of these states: waiting for its probe, waiting for
the merge limit, merge read outstanding, merging, or ready to write. With
more than six queued lines in any state other than merge read outstanding,
the packer drops a reclaimed one-entry group instead of queuing it. The drop
is decided when the group closes, before any probe, so a dropped group never
probes or teaches the filter. Its line is freed, the entry is counted in
``ENTRIES_DROPPED`` and ``evict_ready`` stays high. A one-entry group costs two
or three request beats for one entry, the worst ratio, which makes it the
first traffic to shed. Groups of two or more entries always queue. At most
twelve lines have a merge read outstanding, at most seven other lines wait
before drops start, and groups of two or more take the last five places, so
the queue holds 24 lines. With the 16 open groups, at most 40 of the 64 lines
of the store are in use.

Each region maps to a single LLC line, ``{BASE[47:14], region[13:0]}``. A
closed group is merged with the line that the LLC holds for its region before
it is written, so that entries of the region that left the banks one at a time
add up in one line instead of replacing it (*Ruff-BTB design review*, SR-4).

Line merge
~~~~~~~~~~

Each closed line asks the filter about its region in close order, before it
can be written. The probe reads the set and changes nothing. A line whose
group uses all twelve slots is written without a read and without a probe.
Any other line is merged when the probe found the region, or when it closed
behind a queued line of the same line number that is not yet written, and is
written as it is otherwise. The filter still learns a region when its line
write issues, as before the merge, so a region that a group read forgot
between the probe and the write is learned again by the merged write. The
second rule covers the group that closes before the first group of its line
is written, whose region the filter cannot hold yet, and learns go ahead of
probes in the filter, so a probe sees every line write that issued before
it. A learn lost from a full learn queue can still let a later group replace
a line unmerged, which costs capacity only.

A merge issues a merge read, one request beat for the region's line number.
The merge read reserves a staging line as a group read does, and its two
response beats arrive in read order with the group reads. It installs nothing
and does not change the filter. Merge data does not wait behind group reads
in the staging store. The merge unit reads a merge line from the staging
store as soon as both of its beats are in, and the unpacker passes over merge
lines and frees each one in its turn once the merge unit has read it. The
header check is the one the unpacker applies to a group read. The merge unit
reads the group's line from the line store through the same path as the
outgoing read, the engines' row registers included, and builds the merged
line in a register:

#. The group's slots keep their places.
#. The old line's entries are taken in its slot order: the half with header
   bit [8] first, each half in slot order. An old entry whose ``pc`` the group
   holds from an eviction is left out. An old entry whose ``pc`` the group
   holds only from victims is left out as well, and each of those victim
   slots that has the old entry's size (near or far) takes the old entry's
   fields, so a victim yields to the line. When the old line holds that
   ``pc`` twice, the later copy in slot order leaves its fields, as an
   install of the old line would. When the group holds the ``pc`` from an
   eviction as well, every group slot keeps its fields.
#. Every other old entry is appended after the group's last slot with the
   group's own rule: the current half first, then the other half if it is
   still empty. A near entry that finds no room ends the merge. A far entry
   that finds no room is left out, and the next entry is tried.
#. An old line that fails the header check is discarded and counted in
   ``LINES_REJECTED``, and the group is written as it is.

Slot order therefore runs from newest to oldest across writes, with the
entries of one group counting as equally new, and a merge keeps the newest
entries when the region holds more than twelve. A merge leaves nothing out
of the count in ``ENTRIES_DROPPED``, because the line in the LLC is the only
copy that it overwrites, and each merge read is counted in ``LINES_MERGED``.

Lines are written in close order. A merge read is issued in close order as
well, for at most twelve lines at a time (the merge limit), and only when no
earlier line of the same line number (``region[13:0]``) is still unwritten. A
line counts as written once its write has won the request channel, and a
merge read counts against the limit from its grant until the merge unit has
read its data from the staging store. The merge unit holds one finished line
until its write issues.
The LLC performs requests to one line in issue order, so the second of two
groups of one line reads the line that the first has written (*Ruff-BTB
design review*, MR-2). A group read of the line can fall between a merge read
and the merged write. It then installs the old line, forgets the region, and
the merged write puts the line and its region back.

Lines with a merge read outstanding count only against the merge limit, not
against the overload threshold of the Line store section, so the latency of
the LLC does not shed groups while the request channel is idle (MR-4). The
limit of twelve covers the response latency at the rate that the request
channel allows in ``regions32``. There each merged one-entry line costs three
request beats, so at most about 0.28 lines a cycle are written, and at 44
cycles of latency about 12 merge reads are outstanding. The merge unit takes
a new line every four cycles or faster, which keeps up with that rate.

When a group read and a merge read both wait, the group read goes first. A
read that has no free staging line does not hold the read turn, so it cannot
block line writes. No bound is set on how long group reads can hold back a
merge read. The filter raises one group read at a time, only for a matching
miss, and group reads take 0.05 of the channel in the sustained workload.

A group read consumes its line. The filter forgets the region, so the first
group of the region after a fill is written without a merge, and later groups
merge into it. Entries that a fill failed to install (an install dropped
after 32 cycles, for example) existed only in the consumed line and are lost.
This is a counted capacity cost (``INSTALLS_DROPPED``), not a fault (MR-1).

Spill budget
~~~~~~~~~~~~

Three resources limit the spill path: the two line-store macros (two accesses a
cycle together), the request channel (one beat a cycle) and the filter macro
(one access a cycle). Let k be the number of entries in a closed group.

Counted without the savings above, each entry costs a read and a write of its
row, and each group two outgoing reads, which is 2 + 2/k line-store accesses
per eviction. The rules take one read off each used half and read out only used
halves, which removes the 2/k term. With the row register saving more, the
cost is at most 2 accesses per eviction at any k. Each closed group
is one line write of two beats, which gives 2/k request beats per eviction.
Each written group makes the filter read its set, and write it when the region
is absent, which is at most 2/k filter accesses per eviction.

The table gives these costs, and the use at 0.5 evictions per cycle before any
group read, miss or victim.

.. list-table::
   :header-rows: 1
   :widths: 6 16 16 16 16 16 14

   * - k
     - Line store per eviction, without savings (2 + 2/k)
     - Line store use of 2, without savings (with the rules)
     - Request beats per eviction (2/k)
     - Request use of 1
     - Filter accesses per eviction
     - Filter use of 1
   * - 1
     - 4
     - 2.0 (1.0)
     - 2
     - 1.0
     - up to 2
     - up to 1.0
   * - 2
     - 3
     - 1.5 (1.0)
     - 1
     - 0.5
     - up to 1
     - up to 0.5
   * - 6
     - 2.33
     - 1.17 (1.0)
     - 0.33
     - 0.17
     - up to 0.33
     - up to 0.17
   * - 12
     - 2.17
     - 1.08 (1.0)
     - 0.17
     - 0.08
     - up to 0.17
     - up to 0.08

The request channel binds. At k = 1 it is full with line writes alone, and each
group read needs one more beat. With the rules the line store stays at half of
its accesses at any k, which leaves the other half for victims (up to 0.5 a
cycle at two accesses each). Writing the filter only for absent regions keeps
it well below its limit, because a region that stays in the filter costs one
read per written group. The outgoing threshold is what keeps the request
channel within its beat at k = 1.

Sustained workload
------------------

The sustained throughput is defined on the traffic of the bench run
``workload``. The run ``regions32`` drives the same traffic over more regions
than the CAM holds, which is the case of *Ruff-BTB design review*, DR-1. After
the clear walk each run writes ``BASE`` and sets ``CTRL`` to 3. The traffic
then runs for 800 cycles that are not measured, and then for a measured window
of 4,000 cycles in ``workload`` and 3,000 cycles in ``regions32``.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - Traffic
     - ``workload``
     - ``regions32``
   * - Lookups
     - One in each cycle, to bank ``cycle mod 8``, so that the banks take
       turns. Four lookups in five use the ``pc`` of one of the last 64
       entries of that bank that came back in a group read, with random
       bits [4:0]. The others use a random address of a live region in that
       bank.
     - As in ``workload``
   * - Evictions
     - Both lanes offered in each cycle, and an entry that is not taken is
       offered again. Each entry belongs to one of 8 live regions, chosen at
       random, at one of 48 offsets of that region. Every 500 cycles the
       oldest live region is retired and a new one started.
     - Both lanes offered in each cycle. Each entry belongs to the next of
       32 live regions in turn, and one region is replaced every 100 cycles.
   * - Targets
     - One entry in ten has a far target. Three in a hundred sit at each end
       of the near range, and the rest lie within 1 MB of the branch.
     - As in ``workload``
   * - I-cache misses
     - In each cycle that is a multiple of 20, a miss in the region whose
       line was written last and that has not been missed since (matching).
       In each cycle that leaves 3 after division by 7, a miss in a region
       that was never spilled. When both fall in one cycle, only the matching
       miss is sent. This gives 0.19 misses a cycle and 0.05 matching ones.
     - As in ``workload``
   * - LLC model
     - Each request credit is returned 1 to 4 cycles after its beat. Every
       300 cycles the request credits are held back for 24 to 40 cycles
       (credit stall), about 11% of the time. The first beat of a read
       returns 36 to 44 cycles after the read, in read order and as the
       response credits allow. After one beat in ten the next waits up to
       three cycles more.
     - As in ``workload``
   * - Register port
     - A read of a random event counter every 150 to 250 ``core_clk``
       cycles
     - As in ``workload``

``lookups_per_cycle`` is the number of predictions in the window divided by its
cycles, and ``evictions_per_cycle`` the number of entries taken in the window
divided by its cycles. ``lookup_latency_cycles`` is the largest latency of any
lookup in the run. A run fails when ``lookups_per_cycle`` is below 1.0,
``evictions_per_cycle`` below 0.5 or the latency above five cycles. The
measured ``evictions_per_cycle`` depends on the victims that installs displace,
which this traffic does not fix, so only its limit of 0.5 is specified. When
the window ends the traffic stops. Once the block is quiet, every counter is
read and compared with what the bench saw at the pins, and ``regions32`` also
reports ``ENTRIES_DROPPED``.

In ``workload`` the eight live regions fit in the CAM and groups close full.
Because one entry in ten takes two slots, k is about 11. Victims of other
regions share the spare CAM entries and can close a live group early, which
lowers k somewhat, and a group that closes short of twelve slots is merged
when the filter holds its region. In ``regions32`` each entry's region misses
the CAM and reclaims the oldest group, and k is about 1. Nearly every such
group finds its region in the filter, because the region wrote its line about
64 cycles before, so each written one-entry group costs a merge read and a
line write, three request beats. At the required 0.5 evictions per cycle the
budgets are the following.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Resource
     - ``workload`` (k about 11)
     - ``regions32`` (k about 1)
   * - Line store, 2 a cycle
     - 1.0 for evictions, at most 1.09 counted without the savings. The
       other 1.0 carries up to 0.5 victims a cycle. Once the store is full,
       installs can displace up to 0.6 a cycle, and the excess is dropped
       and counted. The merge unit's read of a line replaces the outgoing
       read, so merges add no access.
     - 0.5 entry writes and two reads for each written line, about 1.06 in
       all. A dropped group costs its write only.
   * - Request channel, 1 beat a cycle
     - 0.09 for writes, 0.05 for group reads and at most 0.05 for merge
       reads, 0.19 in all
     - Three beats for each written line and 0.05 for group reads, held at
       the limit. The credit stall takes about 11% more. About 0.28 lines a
       cycle are written, and about 0.22 one-entry groups a cycle are
       dropped above the threshold, against 0.08 before the merge.
   * - Response channel, 1 beat a cycle
     - 0.1 for group reads and at most 0.09 for merge reads
     - 0.1 for group reads and about 0.56 for merge reads
   * - Filter, 1 a cycle
     - Probes up to 0.05, learning 0.05 reads and up to 0.05 writes, misses
       0.19 reads and 0.05 forgets. At most 0.39 in all.
     - Probes about 0.28 and learning about 0.28 reads (regions that stay
       learned are not written again). Misses 0.19 reads and 0.05 forgets.
       About 0.8 in all.
   * - Staging store, one access of both macros a cycle
     - 0.05 line writes and 0.05 unpacker reads for group reads, at most
       0.05 writes and 0.05 reads for merges
     - About 0.28 writes and 0.28 merge-unit reads for merges, and 0.1 for
       group reads, about 0.66 in all
   * - Banks, 1 access a cycle each
     - Lookups 0.125 a bank. Installs up to 12 entries a read, 0.6 a cycle in
       all, 0.15 accesses a bank.
     - Lookups 0.125 a bank. About one install a read, 0.05 a cycle.

No resource exceeds its limit in ``workload``. In ``regions32`` the request
channel is held at its limit by dropping one-entry groups, which keeps
``evict_ready`` high. Merging raises the drops, because a merged one-entry
line costs three beats instead of two, and in exchange each written line
keeps the region's older entries. The block takes more than 0.5 evictions per
cycle when it can, up to the one entry a cycle that the packing pipeline
moves for evictions and victims together. At that rate the line store, at
most two accesses an entry, is still within its two accesses a cycle, and in
``regions32`` the extra entries leave as dropped one-entry groups.

The bench runs under sign-off at commit ``d36d2ec`` (run ``merge_signoff``)
gave the following.

.. list-table::
   :header-rows: 1
   :widths: 34 22 18 26

   * - Figure
     - Target
     - Measured
     - Bench run
   * - ``lookups_per_cycle``
     - 1.0
     - 1.0
     - ``workload``
   * - ``evictions_per_cycle``
     - at least 0.5
     - 0.960
     - ``workload``
   * - ``lookup_latency_cycles``
     - at most 5
     - 5
     - ``workload``
   * - ``region_entries_restored``
     - 12
     - 12
     - ``installs``
   * - ``regions32_evictions_per_cycle``
     - at least 0.5
     - 1.0
     - ``regions32``
   * - ``regions32_entries_dropped`` (``ENTRIES_DROPPED``)
     - reported only
     - 3,335 (2,702 before the line merge)
     - ``regions32``
   * - ``regions32_lines_written`` and ``regions32_lines_merged``
     - reported only
     - 449 and 269
     - ``regions32``

Fill path
---------

Filter
~~~~~~

An I-cache miss looks up the spilled-region filter with its region
(``icm_addr[47:12]``). The filter has 256 sets of three ways. The set is
``region[7:0]`` and the tag is a 10-bit fold of the rest of the region,
``region[17:8] ^ region[27:18] ^ {2'b00, region[35:28]}``, with a fold of zero
stored as 1 because zero marks an empty way. A 32-bit row holds three tags in
bits [9:0], [19:10] and [29:20] and a replacement pointer (0 to 2) in bits
[31:30]. The filter holds up to 768 regions.

Short tags follow the miss classification table of "Hardware Identification of
Cache Conflict Misses" (Collins and Tullsen), section 3, which keeps only the
low bits of each evicted tag and shows that about ten bits lose little accuracy
at a fraction of the storage. Here a false match costs a group read for a line
that the header check then rejects, or that holds no slots, unless the line
still holds a write of the missing region itself. That happens when the
region's tag has left the filter (by a reset, a replacement in its set or an
earlier group read) while its line keeps the region's last write: the line
passes the header check and its entries are installed, each a real branch of
the region. The Requirements on the LLC section of *Ruff-BTB interface* covers
the line that a reset tears.

While ``CTRL.fill_en`` is set, misses wait in a two-entry queue and then look
up the filter. A matching miss issues a group read when a staging line is free,
and the filter clears the tag in its row. The region is forgotten when the read
issues, and further misses in that region do not read the line again. The
I-cache misses section of *Ruff-BTB interface* gives the outcome of every
miss, dropped and ignored ones included.

The filter learns a region when a line write for it issues. It reads the set,
and if the tag is absent it writes it into the lowest empty way, else the way
that the pointer names, and advances the pointer by one (0, 1, 2, 0) on every
learn write. If the tag is present, the row is not written. Learn requests wait
in a four-entry queue, and a learn that finds the queue full is lost (counted
by ``LEARNS_LOST`` in the ECO 1 parts). A closed line that is not full probes
the filter before it can be merged or written (see `Line merge`_). A probe
reads the set, changes nothing and is answered in close order, and a closed
line waits until its probe is answered. The filter performs one operation at a
time from its read to its write-back, so two operations on one set never
overlap. The port serves the clear walk first, then miss lookups, then
learning, then probes.

LLC unit
~~~~~~~~

``btb_llc`` shares the request channel between line writes and reads (group
reads ahead of merge reads) and counts credits per beat in both directions. The
request count is 8 and the LLC's response count is 4 at the end of a core
reset, and no credit pulse is sent at start-up. A line write starts only with
two credits in hand and sends its two beats in consecutive cycles. A group read
needs one credit and a free staging line. When a write and a read both wait
they alternate, and the one whose turn it is keeps the turn until it holds the
credits it needs, even when the other already has its own. A waiting read is
therefore passed by at most one line write, and a waiting write by at most one
read. The LLC's side of the port must leave reset before the clear walk ends
(see `Resets`_). The pin-level rules are in the LLC request channel and LLC
response channel sections of *Ruff-BTB interface*.

Staging store
~~~~~~~~~~~~~

The staging store holds 64 lines in two macros (half 0 and half 1) and is used
as a circular buffer. A line is reserved in read order when its read wins the channel,
and a beat always has a place and is not refused. A region table of 64 entries
keeps each read's region for the header check. A 256-bit register keeps beat 0
until beat 1 arrives, and the two halves are then written together. A line
takes at least two beat cycles. Staging writes therefore occupy at most every
other cycle, and the unpacker reads both halves of a line in the cycles
between. A read holds its line for the response latency, up to 44 cycles in
the sustained workload, and for its unpacking, and responses bring at most one
line in two cycles. About 27 lines cover that, and 64 lines leave more than
twice the margin.

Unpacker
~~~~~~~~

The unpacker takes staged lines in order. It first checks the header of each
half. The check bits must equal the read's check value (see the Formats
section of *Ruff-BTB interface*), in an empty half too, the count must be 6 or
less, and each far mark must name a
slot pair inside the count without overlap. A line that fails is dropped and
counted in ``LINES_REJECTED``. It then rebuilds each entry: ``pc`` is the
region joined with the slot's offset, a near target is ``pc`` plus the
sign-extended delta, and a far target joins the two slots of its pair.

The half whose header has bit [8] set goes first, and the entries issue in that
order, each half in slot order. They leave on ``INSTALL_WIDTH`` registered
lanes, broadcast to all banks, each lane to a different bank with
``install_ready`` high. Each bank takes the lane whose entry has its bank
number in ``pc[7:5]``. For each bank only its earliest pending entry may issue.
When the same branch appears twice in a group, the later entry is therefore
written last and its fields remain, as the Requests that meet section of
*Ruff-BTB interface* states.

Install bound
~~~~~~~~~~~~~

``INSTALL_WIDTH`` is 2. Because each install needs two accesses of its bank,
the eight banks could finish four installs per cycle, and the two lanes cap
installs at 2 per cycle. With no lookup conflict and the best spread over the
banks, a group of twelve entries issues in ceil(12 / ``INSTALL_WIDTH``) cycles,
and the last write lands one cycle after the last issue. Counting the cycle of
the first bank read as cycle 1:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``INSTALL_WIDTH``
     - Issue cycles for 12 entries
     - Last write in cycle
   * - 2
     - 6
     - 7
   * - 3
     - 4
     - 5
   * - 4
     - 3
     - 4
   * - 5
     - 3
     - 4
   * - 6
     - 3
     - 4

At width 6, six banks read in cycle 1 and write in cycle 2. Only the two other
banks can read in cycle 2, and the group still needs three issue cycles. Widths
5 and 6, which the accepted range of 2 to 6 allows, cannot issue faster than
width 4 for this reason, so the trial synthesis covered widths 2 to 4 only.

The width was first planned at 4. The trial synthesis (run
``synth_install_width``) gave 52,278, 53,119 and 54,316 cells at widths 2, 3
and 4, and width 2 was chosen because its count lies nearest the 50,000 cells
first planned. A group spread over the banks then issues in ceil(12 / 2) = 6
cycles, and its last write lands in cycle 7. That leaves the fill path well
inside the one matching miss every 20 cycles of the sustained workload.

When entries share a bank, the bank itself could write one of them every two
cycles. The bench measures installs by sweeps of lookups after the line's last
beat (bench run ``installs`` under sign-off at commit ``1f560dc``):

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Case
     - Cycles after the last beat
     - Figure
   * - Twelve entries spread over the banks, all found: the first edge from
       which lookups of the group, one a cycle in slot order, all hit. Looked
       up alone, each entry is found once its write lands, at the spacing of
       the issue table above.
     - 8
     - ``install_spread_cycles``
   * - Twelve entries for bank 0, all found: eight branches that fill both
       ways of four sets of bank 0, four of them sent twice. A line's entries
       share ``pc[17:12]`` and so find only four sets of two ways in bank 0.
       The lookups of the sweep take bank 0 too.
     - 52
     - ``install_crowded_cycles``
   * - Eight lines returned back to back, first entry of the first line
       found
     - 11
     - ``burst_first_install_cycles``

The crowded group takes about four cycles per entry, twice what the bank's
port needs, and none of its entries reaches the 32-cycle bound.

Ordering rules
--------------

The block relies on the LLC to perform requests to one line address in issue
order and to return read data in request order. These are stated as
requirements on integration in the Requirements on the LLC section of
*Ruff-BTB interface*, with the outcomes of requests that meet in its Requests
that meet section.

When a region has a group still open or queued in the packer, a miss can read
the region's older line first and install it. Both orders are correct. Inside
the block the request and response channels are independent. Victims, late
installs, misses and one-entry groups above the threshold are dropped and
counted instead of stalling either one. The message and pipeline rules are
checked in *Protocol models* before the packer, unpacker and LLC logic are
written.

Register port rules
-------------------

The reserved-way base is 34 bits and takes two register writes. A line issued
between them would go to a mix of old and new base bits, outside the reserved
area. ``BASE_LO`` and ``BASE_HI`` are therefore written only while ``CTRL`` is
zero and the block is idle apart from a filter clear, and a write at any other
time is ignored. A performed base write clears the filter with a 256-cycle walk
of the filter macro, because its regions were learned at the old base.
``STATUS.idle`` stays low during that walk. A base write that lands during the
walk is still performed and starts the walk again from row 0, so both base
registers can be written after a single poll of ``STATUS.idle``.

Clearing ``spill_en`` discards the open groups and the entries queued for
packing, and entries taken afterwards are discarded and counted. Lines that
were already closed still drain to the LLC at the current base, merges
included. Clearing ``fill_en`` stops new group reads. Outstanding group reads
complete and install, and merge reads complete and are merged. A merge
outstanding keeps ``STATUS.idle`` low, so a base write is ignored until it is
written.
The register map, and the steps you follow to move the reserved area, are in
the Register port section of *Ruff-BTB interface*.

Resets
------

A core reset alone clears all ``core_clk`` registers except the holding
registers of the register handshake. Open groups, queued lines, lines waiting
for merge data, outstanding group and merge reads, staging lines and install
buffers are discarded, and the credit counts return to their start values. When
the reset ends, ``btb_init`` writes zero to row r of all eight tag macros and
of the filter macro in cycle r, 256 cycles in all. During the walk the ports
take no transfers, the install lanes are idle and register accesses wait. The
data macros are not cleared, because a data way counts only when its tag way is
valid. Line-store and staging rows are written before they are read, and are
not cleared either. From the first rising edge of ``core_clk`` that samples
``core_rst_n`` high to the edge of the first transfer the bench counts 258
cycles, two in the synchronizer and 256 in the walk (``clear_walk_edges``,
bench run ``workload``).

Because no register access starts during the walk, ``STATUS.init_done`` reads
1 in every access that completes. The LLC's side of the port is reset with the
block and must leave reset before the walk ends. The LLC may perform or drop a
line write that a reset tore. These integration requirements, and when a torn
line can still be read, stand in the Requirements on the LLC section of
*Ruff-BTB interface*.

A register-port reset alone clears only the ``cfg_clk`` side of the handshake.
Configuration and counters keep their values, and a write already performed on
the core side stays done. The pin behaviour of both resets, and the first cycle
in which each port takes a transfer again, are given in the Resets section of
*Ruff-BTB interface*.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Mode
     - ``core_clk``
     - ``cfg_clk``
     - Use
   * - ``func``
     - 1.111 ns
     - 10 ns, asynchronous
     - Normal operation, ``scan_en`` low
   * - ``func`` of the 1 GHz grade ``ruff_btb_1g``
     - 1.000 ns
     - 10 ns, asynchronous
     - Normal operation, ``scan_en`` low
   * - ``shift``
     - 10 ns
     - 10 ns
     - Scan shift, ``scan_en`` high, in both grades

Setup is checked at SS (0.63 V, 100 C) and hold at FF, with TT also analysed.
The clock uncertainty is 35 ps for setup and 10 ps for hold. Hold at FF is
kept at least 5 ps above zero slack in both modes, because flat timing at the
parent has read hold inside a block 4 to 6 ps worse than the block alone. The
routed ECO repairs hold to 6 ps.

The ASAP7 scan flops have no asynchronous reset. Each reset pin therefore
passes through a ``btb_sync`` clocked by its domain, and the result is used as
a synchronous reset. Assertion is synchronized too, which is why the interface
asks for a reset of at least four cycles of its clock.

The register port crosses with a four-phase handshake. On the ``cfg_clk`` side,
input flops capture ``cfg_req``, ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``.
The request crosses to ``core_clk`` through a ``btb_sync``. Address and write
data are held stable by the protocol while the request is high. The core side
samples them only when the synchronized request is high (qualified data). The
core side performs the access, loads the read-data and acknowledge holding
registers, and the acknowledge crosses back through a second ``btb_sync``,
which qualifies the read data in the same way. The holding registers have no
reset and follow the synchronized request alone. An access acknowledged before
a core reset therefore completes with the data it captured.

Each register bank with a load enable is clocked through a ``btb_clock_gate``,
whose test enable is ``scan_en``. The gated banks are therefore clocked while
they shift in mode ``shift``. All flops are ASAP7 scan flops (SDFH), which have
only an inverted output, so a chain inverts when it holds an odd number of
flops. Chains 0 to 7 are on ``core_clk`` and chain 8 is on ``cfg_clk``, and no
chain crosses a domain. The parent's test patterns depend on each chain's
length, inversion and first and last flop, so these are fixed at those of
release 1.0 (commit ``a527592``). ``flow/scan_chains.txt`` holds them, and the
Scan section of *Ruff-BTB interface* lists them.

The flops are swapped for scan flops after the floorplan, and the chains are
stitched in two steps. After the first global placement, the flops of each
clock other than the chain ends are ordered along a snake of 10 um bands and
cut into the released lengths between the released ends. After the clock tree
is built, and before hold repair, the interior flops of each clock are ordered
again along the built tree. The flops of one clock net stay together, and
sibling branches are chained from the latest mean clock arrival at FF to the
earliest, the nearest first among those within 10 ps of the latest. A link
between branches then launches late and captures early, so the skew adds to
its hold slack instead of taking from it. The order is cut into the released
lengths, and each piece goes to the chain whose released ends lie nearest.
Only the links between interior flops change. The scan ports, their buffers
and the end flops keep their connections. The two stages of a synchronizer
stay adjacent and no chain ends on a first stage, to keep a flop that can go
metastable in functional mode from driving a ``scan_out`` pin.

Timing budgets
--------------

Each port on ``core_clk`` goes straight to or from a register in the south
strip. The external delays leave these budgets inside the block, after 35 ps of
uncertainty. The minimum external delay is zero on all ports, and the hold
check at the ports has only the 10 ps uncertainty as margin. The external
delays are the neighbours' logic and the wire past the predictor, which do not
shrink with the clock, so the 1 GHz grade keeps them in absolute time and its
budgets inside the block are 111 ps shorter.

.. list-table::
   :header-rows: 1
   :widths: 28 14 29 29

   * - Path
     - External
     - Inside the block, 1.111 ns
     - Inside the block, 1.000 ns
   * - Fetch pins to fetch register
     - 400 ps in
     - 1,111 - 400 - 35 = 676 ps
     - 1,000 - 400 - 35 = 565 ps
   * - Prediction registers to pins
     - 450 ps out
     - 1,111 - 450 - 35 = 626 ps
     - 1,000 - 450 - 35 = 515 ps
   * - Eviction pins to input registers, ``evict_ready`` to pin
     - 450 ps in and out
     - 1,111 - 450 - 35 = 626 ps
     - 1,000 - 450 - 35 = 515 ps
   * - I-cache miss pins to input registers
     - 500 ps in
     - 1,111 - 500 - 35 = 576 ps
     - 1,000 - 500 - 35 = 465 ps
   * - LLC request registers to pins, ``llc_req_credit`` to register
     - 600 ps out and in
     - 1,111 - 600 - 35 = 476 ps
     - 1,000 - 600 - 35 = 365 ps
   * - LLC response pins to registers, ``llc_rsp_credit`` to pin
     - 600 ps in and out
     - 1,111 - 600 - 35 = 476 ps
     - 1,000 - 600 - 35 = 365 ps
   * - Register port, on ``cfg_clk``
     - 4 ns in and out
     - 10,000 - 4,000 = 6,000 ps, less the clock uncertainty
     - the same
   * - Scan ports in mode ``func``
     - 40% of the period
     - 444 ps outside
     - 400 ps outside

The lookup's two long legs each get a full cycle. The address leg runs from the
fetch register to the farthest macro address pins. The data macros' address
pins lie near the top of the macros, about 166 um above the south edge, and the
outer bank channels are about 86 um east or west of the array centre. With the
wiring inside the channel, the leg is about 250 um. It must fit the
clock-to-output, the buffered wire, the bank decode and the port select in
1,111 - 35 - 50 = 1,026 ps, the 50 ps being the macro's setup, and in
1,000 - 35 - 50 = 915 ps in the 1 GHz grade. The return leg
runs from the bank's return register down its channel to the OR in the strip,
over a similar but shorter distance. In run ``place_first``, with ideal clocks,
the lookup path of every bank has 242 ps or more to spare. The least is at
banks 6 and 7, the eastern end of the array, on the address leg.

The read stage holds the macro read, 218 x 1.1 = 240 ps with the derate, and
the compare of 30 tag bits, two offset bits and the valid bit, then the masking
of the two entries. About 1,111 - 35 - 240 = 836 ps remain for the compare, the
masking and the register setup (1,000 - 35 - 240 = 725 ps in the 1 GHz grade),
which leaves room for the 5% on-chip-variation derate at SS.

At the macro inputs the 50 ps hold requirement, with the 10 ps uncertainty and
the clock skew between the flop and the macro, calls for hold buffers. The 21
macros have 2,794 data, address and enable inputs, and the cell estimate allows
buffers at about 2,500 of them. On-chip variation is a 5% derate on the late
and early paths in all corners.

The timing exceptions are few, and each has its reason:

* ``core_rst_n`` and ``cfg_rst_n`` change at any time. Their paths to the
  synchronizers are bounded by a maximum delay of one ``core_clk`` period,
  and their hold checks are dropped, because the synchronizer absorbs any
  arrival time.
* The paths between ``cfg_clk`` and ``core_clk`` (the request and acknowledge
  into their synchronizers and the qualified data) are bounded by a maximum
  delay of one ``core_clk`` period, 1,111 ps (1,000 ps in the 1 GHz grade), without clock latency. A signal
  takes at least two destination cycles to cross, and qualified data that
  settles within one ``core_clk`` period is stable before it is sampled. Hold
  is not checked between the two clocks, because they have no phase
  relation.

Other budgets are the cell count (about 65,300 synthesized since the line
merge, with a ceiling of 100,000 in the limits) and the threshold-voltage mix (SLVT at most 28% of
cells, LVT without limit).

Speed grades
------------

The block is built in two grades from the same RTL. ``ruff_btb`` runs at
900 MHz and is the design of release 1.1. ``ruff_btb_1g`` runs at 1 GHz, so
that a faster part can use the same parent floorplan. Each grade is a sign-off
configuration of its own (``signoff/ruff_btb.toml`` and
``signoff/ruff_btb_1g.toml``), judged by its own locked limits.

The 1 GHz grade keeps the RTL and its cycle behaviour, so the bench runs
unchanged, and the outline, floorplan, macro places, pin order and LEF, so the
parent sees one footprint for both grades. It keeps the clock tree's
structure and the scan chain table (length, ends and inversion of each chain),
both rebuilt by the same scripts on its own placement, the 5-cycle lookup
latency and the throughput goals. It changes ``core_clk`` to 1.000 ns in mode
``func``. The setup uncertainty stays 35 ps and the hold uncertainty 10 ps, and
the 5% derate and the SRAMs' 10% stay. Mode ``shift`` and ``cfg_clk`` stay at
10 ns. The crossings and the reset bounds follow the ``core_clk`` period, and
the port budgets stay in absolute time (see `Timing budgets`_). The macro
powers scale with the frequency (see `Power grid and IR drop`_), and the static
drop keeps its limit of 3% per rail.

The period is one variable. ``constraints/ruff_btb_func.sdc`` and
``constraints/ruff_btb_shift.sdc`` take ``core_period`` from the file that
sources them and 1,111 ps when none sets it. The grade's constraint files
(``constraints/ruff_btb_1g_*.sdc``) set 1,000 ps and source the 900 MHz files.
``make GRADE=1g`` builds the grade into ``build/ruff_btb_1g`` from its own
synthesis at 1,000 ps, with its own design description (``design_1g.json``,
which clocks the bench and the power workload at 1.000 ns). Its timing models
carry its name (``views/ruff_btb_1g_ss.lib``, ``_tt`` and ``_ff``), while its
LEF and pin order must equal the committed ``views/ruff_btb.lef`` and
``views/ruff_btb.pins``, which sign-off's ``rebuilt`` holds them to. With
``GRADE`` unset, every input of ``ruff_btb`` is as in release 1.1, and its
rebuild gives release 1.1's final DEF and netlist byte for byte.

The layout scripts see ``GRADE`` in their environment, so that a setting only
the faster grade needs can sit behind it. Release 1.2 needed none: the same
scripts at the grade's period closed it in its first layout (run
``grade_1g_trial1``), signed off in run ``grade_1g_signoff`` with +33.9 ps
of setup at SS and +7.7 ps of hold at FF.

ECO 1: learn event counters
---------------------------

Release 1.3 adds two event counters to both grades as a functional ECO on
their released routed databases. The filter loses learns and live regions in
two ways that software could not see, and the counters count them:

* ``LEARNS_LOST`` (0x1E) counts learn requests that find the learn queue
  full, that is ``learn_valid`` while ``learn_count`` is 4. No learn is lost
  to a clear, because no line write issues during the core clear and learns
  wait through a filter clear. ``LINES_WRITTEN`` less ``LEARNS_LOST`` is the
  number of regions queued for learning.
* ``REGIONS_REPLACED`` (0x1F) counts learn writes into a set whose three ways
  all hold a tag, so that the write replaces a live region. A learn write due
  in the first cycle of a filter clear walk is dropped (see `Filter`_), so it
  replaces nothing and is not counted.

Both wrap and are cleared by a write that wins over the event of its cycle,
like every other counter, and each sits behind a clock gate of its own,
enabled by the core reset, its clear write or its event. Both addresses read
as zero in releases 1.0 to 1.2, and no other behaviour changes. In particular
a group read is still issued only for a miss that matches the filter.

The events are registered beside the filter (``event_learn_lost`` and
``event_region_replaced``, reset with the filter's other state) and once more
in the register block (``learn_event_hold``), as the released counters
register their events before the adders. The filter macro lies at the east edge of the
block and the register block at the west edge, about 390 um apart, so the
stage beside the filter gives the wire across the block a whole cycle. Each
counter computes the carry into every bit as its own AND of the bits below,
since a carry chain of 22 gates missed the block's worst slack once its cells
sat in the free sites of the routed layout.

.. list-table:: Budgets of the new paths
   :header-rows: 1
   :widths: 34 33 33

   * - Path
     - 1.111 ns
     - 1.000 ns
   * - Filter row compare to the event stage, as the filter's write-back
     - 1,111 - 35 - 240 = 836 ps after the macro read
     - 1,000 - 35 - 240 = 725 ps
   * - Event stage to ``learn_event_hold``, about 390 um of buffered wire
     - 1,111 - 35 = 1,076 ps less clock-to-output and setup
     - 1,000 - 35 = 965 ps less the same
   * - ``learn_event_hold`` to the counters' clock-gate enables
     - inside the register block, less the gate's setup
     - the same
   * - Counter to counter, through the 32-bit increment
     - 1,076 ps less clock-to-output and setup
     - 965 ps less the same
   * - ``request_address`` to ``read_hold`` through the read select, which
       now holds the new counters
     - the crossing's bound of one ``core_clk`` period, 1,111 ps
     - 1,000 ps

Every new path must keep the start's worst setup slack within 10 ps, so that
the ECO costs neither grade its margin.

How the ECO is built
~~~~~~~~~~~~~~~~~~~~

``rtl/``, ``tb/``, the flow scripts and the configurations ``ruff_btb`` and
``ruff_btb_1g`` stay as released, and the RTL and testbench are held by the
lock. The RTL change is ``eco/rtl.patch`` and the testbench change
``eco/tb.patch``. ``make ECO=1`` (and ``make ECO=1 GRADE=1g``) copies
``rtl/`` and ``tb/`` into the part's build folder, applies both patches there
and builds the ECO part, ``ruff_btb_eco1`` or ``ruff_btb_1g_eco1``, into
``build/ruff_btb_eco1`` or ``build/ruff_btb_1g_eco1``. Each part has its own
sign-off configuration with its grade's limits (locked under its own name), a
``[frozen]`` table, its own design description (``design_eco1.json``,
``design_1g_eco1.json``), timing models and chain table.

The start database of each part is its grade's routed database as make
rebuilds it from this checkout. The rule that builds it runs the grade's
layout at 8 threads whatever the caller gives, and fails unless the final DEF
and netlist have the checksums of the release 1.2 record. The ECO stage then
runs on a copy:

#. The patched RTL is synthesized at the grade's period. The changed points
   are the register D pins, clock-gate enables and macro inputs whose function
   differs between the released and the patched synthesis, found by
   simulating both netlists on the same random words. Their cones are copied
   into the start database, with register names kept and gates and nets named
   anew, and the start logic left driving nothing is removed.
#. The new cells go into free sites beside the start cells that they read and
   drive, so the counters stand beside the register block and the event stage
   beside the filter. No start cell moves.
#. Each new clock gate hangs from the nearest ungated leaf net of the existing
   tree, never below another gate, and drives its 32 flops through one buffer.
   The new flops are scan flops, stitched onto the end of the ``core_clk``
   chain that ends nearest to them, the ungated ones first.
#. Spare cells go in with this change (see *Ruff-BTB integration*).
#. Only the nets whose pins changed are routed again. The new paths are then
   repaired in two rounds on extracted wires, with every start cell kept as it
   is, and the released ECO and final scripts follow.

Floorplan
---------

Outline
~~~~~~~

The outline follows from the macro area, the cell area and the utilization of
the requirements. The plan column is the first cut, from the cell estimate. The
column of run ``place_first`` uses the placed netlist.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Plan (um2)
     - Run ``place_first`` (um2)
   * - 8 data macros
     - 8 x 16.72 x 84 = 11,235.84
     - as planned
   * - 8 tag macros
     - 8 x 16.72 x 42 = 5,617.92
     - as planned
   * - 4 line-store and staging macros
     - 4 x 33.25 x 46.8 = 6,224.40
     - as planned
   * - Filter macro
     - 8.36 x 42 = 351.12
     - as planned
   * - Macros
     - 23,429.28
     - 23,429.28
   * - Cells
     - 7,300, estimated for about 50,000 cells with about 11,000 scan flops,
       hold buffers and taps
     - 10,673 placed, from 53,565 synthesized cells with 16,762 flops
   * - Placed area
     - 23,429 + 7,300 = 30,729
     - 34,600 with taps, 54.0% of the 64,087 um2 core. After the clock
       tree, hold repair and routing (run ``route_first``), 35,436, or 55.3%.
   * - Core at 48% utilization
     - 30,729 / 0.48 = 64,019
     - 35,436 / 0.48 = 73,825
   * - Core shape
     - At 2.2 to 1, sqrt(64,019 x 2.2) = 375.3 um wide and
       64,019 / 375.3 = 170.6 um high, so 375 x 171 um
     - At 2.2 to 1, sqrt(73,825 x 2.2) = 403.0 um wide and
       73,825 / 403.0 = 183.2 um high, so 403 x 183 um
   * - Check
     - 30,729 / (375 x 171) = 47.9%
     - 35,583 / (403.0 x 183.1) = 48.2% (run ``route_freeze``)

Utilization is the placed cells, taps and macros over the core area. The block
is wire-bound at its crossbars, which is why 48% is planned. The cells came out
about 4,500 um2 above the estimate, because the packer's slot-write engine
queues and the staging store's region table hold about 5,700 flops more than
planned, and because hold repair adds buffers on the scan links between flops
behind different clock gates and at the macro inputs. At RTL freeze the outline was therefore fixed from the routed area of
run ``route_first`` at 48%. The core is 403.0 x 183.1 um and the die
405.2 x 188.5 um (76,357 um2). The outline and the pin order do not change
after RTL freeze.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit ``aa33060``, the last RTL change before it, which
keeps a bank's install ready flag high while it has room for one entry. The
outline above was fixed at the same time. From then on an RTL change needs a
reason from a sign-off report, a review finding or a failing test, and the
outline and pin order do not change. Review case SR-4 was such a reason, and
the line merge changed the RTL at commit ``4391ccd`` on the same outline and
pin order. It added about 13,000 synthesized cells (8,400 of them in the merge
unit) and raised the routed utilization from 48.2% to 51.0%, which the
floorplan check allows up to 52%.

Placed cell estimate
~~~~~~~~~~~~~~~~~~~~

The requirements size the block at about 50,000 cells as placed. Synthesis
gives 65,277 cells since the line merge, and layout adds buffers for hold,
long wires, setup, the clock tree and the ports, so the routed block of run
``scan_signoff`` (release 1.1) holds 78,568 cells, taps and fill not counted.
Slew and load repair is now the largest addition, and hold the next. Hold sits
at the SRAM inputs, whose hold time is 50 ps, between flops and at the ports.
Three causes that settings could remove were removed in release 1.0 (run
``cells_as_placed``): the buffers that placement kept from its repairs while
cells still overlapped, the ``scan_en`` tree sized for a ``core_clk`` cycle,
and hold buffers at the SRAM inputs that an earlier clock at the macros
avoids. Release 1.1 removed the fourth, the 7,426 hold buffers on scan links
of release 1.0, by ordering the chains along the clock tree (run
``scan_order``). That left 35 on scan links, and the layout added 732 cells
elsewhere, most of them hold buffers between flops and at the SRAM inputs.
``make cell-census`` gives the count from any stage's database.

.. list-table::
   :header-rows: 1
   :widths: 46 16 38

   * - Part
     - Cells
     - Cause
   * - Synthesized logic
     - 65,059
     - RTL, with 19,178 scan flops, less the cones that setup repair rebuilt
   * - Slew and load buffers
     - 4,730
     - long wires and the ``scan_en`` tree
   * - Hold buffers
     - 3,241
     - SRAM inputs 1,236, between flops 1,160, input ports 805, scan links
       35, output ports 5
   * - Setup buffers and rebuilt logic
     - 2,354
     - paths that synthesis leaves short
   * - Clock tree
     - 2,068
     - 2,047 buffers and 21 SRAM clock buffers
   * - Port buffers
     - 1,084
     - one on almost every signal port
   * - Tie cells
     - 32
     - tied register and macro inputs
   * - Placed and routed
     - 78,568
     -
   * - Taps and end caps, not counted
     - 9,068
     -

Placement
~~~~~~~~~

The core is sized in whole sites and rows, 403.0 um wide and 183.1 um high,
with the long edge south. Its height is the bank column (126.1 um), a routing
channel of 22.0 um and a 35 um strip behind the south edge. Positions below are
measured from the core's south-west corner. The die adds 1.08 um on the west
and east and 2.70 um on the south and north.

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - Region
     - Contents
     - Position
   * - Bank array
     - Eight columns of 16.72 x 126.1 um, the data macro over the tag
       macro. Each pair is mirrored (MY on the west, R0 on the east), and the
       pins of both columns open onto a 24 um channel that holds the pair's
       bank logic. Neighbouring pairs stand back to back.
     - x = 0 to 229.8 um, since 4 x (2 x 16.72 + 24) = 229.76. From
       y = 57.0 um to the north edge.
   * - Line-store pair
     - Two 64x256 macros (MY, R0) mirrored about a 34 um channel that holds
       the line-store control
     - x = 249.8 to 350.3 um, 20 um east of the array. y = 57.0 to
       103.8 um.
   * - Staging pair
     - Two 64x256 macros (MY, R0) mirrored about a 34 um channel that holds
       the unpacker
     - Above the line store, against the north edge, y = 136.3 to 183.1 um
   * - Filter
     - One 256x32 macro in R0, its pins facing the line store, with the
       filter logic between them
     - On the east edge, x = 394.6 to 403.0 um, y = 57.0 to 99.0 um
   * - Routing channel
     - 22.0 um under a soft placement blockage, carrying the install and
       victim lanes east to west
     - Between the bank array and the strip, y = 35.0 to 57.0 um
   * - South strip
     - Port registers. The lookup return OR and the prediction registers
       under the two middle bank channels, the LLC beat registers in the
       east.
     - y = 0 to 35 um, full width

The macros' pins are on M4 along one vertical edge (the west edge in R0).
Macros are placed in R0 or MY only, with the pin edge facing their logic. A
macro is placed against the core edge or 14 um or more away from it, because
rows narrower than 14 um receive no tap cells. For the same reason the bank
pairs abut, and the first cut's 5 um gaps between them went into the channels,
which grew from 20 um to 24 um in about the same array width. Rows are cut
2 um around each macro. Each data macro stands two M4 tracks (0.096 um) above
its tag macro, because abutted, the data macro's lowest pin lies too close to
the tag macro's M4 obstruction to be routed. The floorplan script places
macros by querying their cell names and derives the positions from the macro
sizes. It also keeps the bank logic of each pair inside its channel and the
lookup return and prediction registers inside the strip, so that their wires
do not cross the macros on M6.

The install lanes (``INSTALL_WIDTH`` x 101 bits, 202 at width 2) and the victim
lanes (4 x 101 bits), with the ready and grant signals, come to about 620 wires
that cross the array from east to west, against about 830 at the first planned
width of 4. Per-bank ports would need about 1,650 (*Ruff-BTB design review*,
DR-9). The macros block M1 to M4, which leaves M6 as the east-west signal layer
over the array. The 126 um of array height gives about 1,970 M6 tracks at 64
nm, shared with the power straps and the bank wiring, and the 22 um channel
adds about 450 tracks on M4 and 340 on M6. The first global route's congestion
map checks the share that the straps leave. A trial global route of an earlier
netlist overflowed on M6 between banks 4 and 5, as the record of run
``place_first`` notes. The lookup returns run north to south in the bank
channels on the vertical layers.

Pins
~~~~

The wide interfaces sit on the south edge, west to east in this order. Each bus
runs in bit order, bit 0 at its west end. The pins are on M5 at a pitch of
0.24 um, five M5 tracks, with 2 um between groups. A pin that would fall on an
M5 power strap moves past it, because the strap would stop its wire at the
core edge. Fetch, the clock and reset, and prediction are centred together
under the bank array (x = 114.9 um).

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Group, west to east
     - Pins
     - Position (x, um from the core's west edge)
   * - ``icm_*``
     - 49
     - 74.8 to 87.4
   * - ``fetch_*``
     - 49
     - 89.4 to 101.7
   * - ``core_clk``, ``core_rst_n``
     - 2
     - 103.7 and 104.0
   * - ``pred_*``
     - 131
     - 106.0 to 139.3
   * - ``evict_*``
     - 227
     - 141.3 to 199.1
   * - ``llc_req_*``
     - 307
     - 201.2 to 279.7
   * - ``llc_rsp_*``
     - 258
     - 281.7 to 347.7
   * - South edge
     - 1,023
     - 74.8 to 347.7 (76 to 349 on the die)

The register port (75 pins with ``cfg_clk`` and ``cfg_rst_n``) and the scan
pins (``scan_en``, nine inputs and nine outputs) are on the west edge, 94 pins
on M4 at the same pitch from about y = 4 to 26 um, inside the strip and below
the bank array.

Power grid and IR drop
----------------------

The grid has M1 and M2 rails along the cell rows, M5 and M6 straps, and an M8
and M9 mesh. The M5 straps run over the macros and connect to the macros' M4
supply pins, and M7 straps at the mesh pitch carry the vias from M6 up to the
mesh. M8 and M9 are reserved for power, and signals use M1 to M7. The block's
supply pins are the M9 straps of the mesh.

The requirements do not say how the parent core feeds the block. The block
assumes a bump array over it that lands a bump of each rail every 43.2 um in
both directions, over every second M9 strap of that rail where every second M8
strap of the rail crosses it, and *Ruff-BTB integration* states this as a
requirement on the parent, with the drop at half that density (run
``ir_half_feed``). Sign-off is given one feed point at each of those positions
(``signoff/ruff_btb.power.toml``, generated from the routed DEF by
``scripts/power_sources.py``) instead of the whole length of every strap, which
would hide most of the drop in the mesh. The frozen outline gets 50 feed points
on VDD and 36 on VSS, because the rails' straps start at different offsets.

.. list-table::
   :header-rows: 1
   :widths: 16 18 24 18 24

   * - Macro
     - Each, at 900 MHz
     - Total
     - Each, at 1 GHz
     - Total
   * - 256x128
     - 3.0 mW
     - 8 x 3.0 = 24.0 mW
     - 3.334 mW
     - 26.67 mW
   * - 256x64
     - 1.8 mW
     - 8 x 1.8 = 14.4 mW
     - 2.0 mW
     - 16.0 mW
   * - 64x256
     - 2.5 mW
     - 4 x 2.5 = 10.0 mW
     - 2.778 mW
     - 11.11 mW
   * - 256x32
     - 1.0 mW
     - 1 x 1.0 = 1.0 mW
     - 1.112 mW
     - 1.11 mW
   * - All macros
     -
     - 49.4 mW, 70.6 mA at 0.7 V
     -
     - 54.9 mW, 78.4 mA at 0.7 V

These powers assume that all macros are active in each cycle, and the 1 GHz
grade's are the same figures scaled with the frequency. The static drop
must stay within 3% of 0.7 V, 21 mV, on each rail. Because the block is one
flat level, the whole 21 mV belongs to it, measured from the supply pins of the
mesh to the cell and macro pins. The drop in the parent's grid down to those
pins adds to it and lies outside this block's limit. The cells' current comes
from the activity of the ``workload`` run.

Verification
------------

This plan and the reference model precede the RTL. The reference model is a
SystemVerilog package in ``tb/`` (``btb_ref_pkg``) that holds the architectural
state: the target store with its ``recent`` bits, the open groups, the filter,
the LLC lines and the counters. The self-checking testbench is written from
this plan and *Ruff-BTB interface*. It drives the ports, models the LLC with
credits, and compares each prediction, line write, group read and counter read
with the model. Because install timing depends on lookup conflicts, a
prediction is accepted when it matches its set before or after each install to
that set that is still in flight. The bench also checks that each entry taken
is found in a written line, in a drop counter, or in a group still open at the
end.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it covers
   * - ``workload``
     - The traffic of `Sustained workload`_, measured over 4,000 cycles.
       Reports ``lookups_per_cycle``, ``evictions_per_cycle`` and
       ``lookup_latency_cycles``. Sign-off takes the activity for power from
       this run.
   * - ``regions32``
     - The same traffic over 32 rotating regions, measured over 3,000
       cycles, with ``ENTRIES_DROPPED``, ``LINES_WRITTEN`` and
       ``LINES_MERGED`` read back and reported.
   * - ``installs``
     - A group spread over all banks and a group crowded into bank 0, each
       timed by sweeps of lookups after its last beat. Eight back-to-back
       responses. A third entry into a full set, whose victim closes a
       one-entry group written unmerged after the fill consumed the line. A
       region's full line read back, its twelve entries displaced one at a
       time and each victim group merged, and a second miss that installs
       all twelve (``region_entries_restored``).
   * - ``fetchloop``
     - One fetch address held in each cycle while two groups install, the
       entries of the looped bank dropped at the bound, then another region
       filling normally. The restore case with one install dropped by the
       loop (review case MR-1).
   * - ``core_reset``
     - Core reset in mid-traffic and between the beats of a line write,
       with a register read waiting through the walk. Core reset with two
       group reads outstanding and a line write waiting for credits. Core
       resets at eight offsets after a register request. A transfer on each
       port in the first cycle after the clear walk. Core reset with a merge
       read outstanding, and with its first beat returned.
   * - ``cfg_reset``
     - Register-port reset during reads and writes, an access in the first
       ``cfg_clk`` cycle after it ends, and the counters kept through it.
   * - ``collisions``
     - Each case of the Requests that meet section of the interface, base
       writes while busy, a performed base write that clears the filter,
       reserved eviction bits, disabled spilling and filling, and unmapped
       addresses. Groups of one line closing back to back, an updated target
       against the line, aliasing regions, a merge read, group read and write
       of one line in flight, enables cleared and a base write with a merge
       outstanding.
   * - ``limits``
     - Far targets at the end of a half and beyond the group, request
       credits withheld under full traffic until ``evict_ready`` falls, more
       matching misses than staging lines, the overload threshold with and
       without merges outstanding, and the merge rules on crafted old lines.
   * - ``credits``
     - Credit counts from the end of reset, alternation of writes and reads,
       the miss and learn queues, a probe that teaches nothing, group reads
       ahead of merge reads, the line store filled to its 40 lines, and the
       filter's sets and fold.
   * - ``random``
     - Constrained-random traffic with core and register-port resets and
       configuration changes, seeds 1 and 2.
   * - ``model_cases``
     - The cases of the Bench cases from earlier drafts and Merge cases
       sections of *Protocol models*.

Every run checks the credits at the pins and fails on a beat sent without a
credit, on a line write started with fewer than two, and on a lookup whose
latency is above five cycles. The message and pipeline rules are model-checked
first, as *Protocol models* describes, and each counterexample there becomes a
case of ``model_cases``. ``make model`` runs those models outside CI.

Each bench run also runs in the four-state simulator. There the bench fails
when ``pred_valid``, ``evict_ready``, ``llc_req_valid``, ``llc_rsp_credit`` or
``cfg_ack`` is unknown after reset, and ``core_reset`` sends a lookup and a
miss in the first cycle after the clear walk. Sign-off runs the bench on the
netlists as well, from random and all-ones contents of flops and memories.
Beside the bench, the project's own scripts cover the following:

* Scan shift simulation through each chain in mode ``shift``, with the
  released lengths and inversions. It fails when a chain's length, inversion
  or end flops differ from the released table.
* Utilization, the threshold-voltage mix, the lookup slack of each bank and
  the pin order, measured on the placed and routed design.

The equivalence checker proves the last netlist of the CI flow equal to the
RTL, with ``scan_en`` held low and the scan outputs removed. Sign-off is the
``signoff`` command, configured in ``signoff/`` with the limits of this plan.
It runs the bench on the RTL and the netlists, coverage and mutants,
equivalence, crossings, timing in both modes at the slow and fast corners, the
electrical, placement and routing checks, the power grid and static IR drop,
DRC and LVS. Which tool runs each step is listed in ``tools/README.rst``.
