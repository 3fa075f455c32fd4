Protocol models
===============

Two small Murphi models check the rules that the LLC port and the bank
install path depend on. The first follows the messages between the block and
the LLC, line merges included, and any message that arrives in a state that
does not expect it is an error. The second follows one bank's install read-modify-write cycle by cycle,
with its tables, the single macro port and only the stalls that the plan
allows. Both check ownership, data, order and progress. You run them with
``make model``, which uses rumur and compiles its output with ``-O2 -mcx16``.
The target lives in ``model/model.mk`` and fails when a model finds an error
or runs longer than five minutes.

LLC message model
-----------------

``model/llc_messages.m`` holds two regions that share ``region[13:0]`` and so
one LLC line, with different check values, and a third region on a separate
line. The packer closes groups into an outgoing queue of two lines, and the
lines leave in close order, each as a line write of two consecutive beats. A
group that is not full probes the filter when it closes. It becomes a merge
when the probe finds its region or when it closes behind a queued line of the
same line number that is not yet written, and is written as it is otherwise.
A full group is written without a probe. The filter learns a region when the
line write for it issues. A probe is answered in the step that closes its
group, so it sees every learn of a write that issued before it, as the
filter's order of learns ahead of probes requires.

A merge sends a merge read of its line. Merge reads go in close order, at most
one at a time (the model's merge limit), and only after every earlier line of
the same line number has been written. The merge data returns in read order
with the group reads. The merge unit then builds the merged line and holds it
in its register until the line's write issues. When the old line passes the
header check, the merged line keeps the old line's newest group, and
otherwise the group is written alone. The separate line always merges, and
its contents are not tracked. It is there so that two merges of different
lines meet at the merge limit.

A miss in a region that the filter holds raises a group read when a staging
line is free, and the filter forgets the region. The filter raises one group
read at a time. A miss, and a probe, may also match the other region's partial
tag. Group reads go ahead of merge reads. A read reserves its staging line
when it wins the request channel, so the staging lines fill in the order of the
reads at the pins, and a read without a free staging line does not hold the
turn.

The LLC side is written as the requirements that the interface places on it.
It takes each request beat into a buffer that the request credits size,
performs the beats in order, one half-line per write beat, and answers each
read with two beats in read order. It sends a beat only with a response
credit. A merge read returns both halves of the line. A group read returns
beats without data, and its header check is decided where the LLC reads the
line. With check bits in every half, the check accepts a line exactly when
both halves carry the read's region, so nothing after that point depends on
the data.

Each half of a line is reduced to whether it holds slots, the region whose
check bits it carries and a watched mark. One group at a time is watched, and
any group can be the one, so a check that the watched group survives covers
every group. Every group starts in half 1, and a merge puts the old line's
newest group in half 0, which stands for a line that holds two groups. Only
the newest group of a line is checked, so a group that a merge moves to half 0
loses its mark.

The model also notes whether the filter has held the watched group's region
since the group's line write issued. A miss that makes the filter forget the
region ends this hold, because its group read takes the line, and so does a
miss of the other region that matches the region's partial tag. A reset ends
it as well, because the filter is emptied and the line is never read again. A
group that is still held is one that no read has taken. The hold ends when the
miss forgets the region, not when the LLC performs its read, because the order
of a line write and a group read of one line is free. A copy of the model that
ends the hold only when the LLC performs a group read of the line also passes
at this size.

A core reset may start at any time. Each side then enters reset on its own,
so that for a while one side still runs while the other is held. A beat or
credit sent to a side in reset is lost, and a reset can fall between the two
beats of a line write. After ``core_rst_n`` rises, the LLC side restores its
response count, and the block restores its request count and runs the clear
walk.

The model checks the following.

* Neither credit count exceeds its depth, and with both sides running every
  credit is in the count, on the wire or held by a beat at the LLC.
* Every response beat, of a group read or a merge read, arrives for the oldest
  outstanding read, in beat order, into the staging line that the read
  reserved, and every beat that the LLC owes has a staging line.
* Merge data goes to the merge unit and to the oldest line that waits for it,
  with the same line number and region, and every line with a merge read
  outstanding has its staging line.
* A group read installs a line only when both halves carry its region, and no
  read meets a torn line or a line that was not written since the reset.
* A merged write keeps the newest group of the line that it replaces when that
  line passes the check for its region, and a merged line never holds another
  region's entries.
* A plain write of a group that is not full never replaces the newest group of
  its own region while that group is still held, that is while no read has
  taken it.
* No more lines than the merge limit have a merge read outstanding.
* ``STATUS.idle`` is never claimed while a line is queued, a merge read is at
  the LLC or a response beat is on its way.
* A waiting line write is passed by at most one read, and a waiting read that
  has a free staging line by at most one line write.
* The clear walk starts with the full request count, no queued line, no read
  waiting, no staging line in use and an empty filter, and no beat or credit
  reaches the block during it.
* No state is stuck, and once traffic stops, every state can drain to a state
  with nothing outstanding and both counts full.

Traffic stops only in a state with no credit in flight and nothing for the
LLC side to do, which every state reaches by steps of the LLC side alone.
From there the credits move first, then the LLC side, then the block. One
order is enough, because draining asks only that some path ends quiet, and
every other order is also reached while traffic runs. Without these two
limits the model has 10,948,866 states and takes 394 s, most of it in the
final liveness pass of rumur, which runs on one thread.

Install pipeline model
----------------------

``model/bank_install.m`` holds one set of one bank. The set has two ways,
each with valid, recent and tag bits in the tag macro and an offset and
fields in the data macro. Three branches share the set. Two of them share a
tag and differ in offset, two share an offset and differ in tag, and the
third forces a victim. The install buffer holds two entries, oldest first,
each with its age.

In each cycle a lookup, to this set or another one, may take the port, and
the install lane may offer one entry when the buffer had room at the start of
the cycle. A lookup always wins the port. Otherwise the oldest entry writes
its set if it has read it, or reads it if it has not. The row that the read
returns is held in the bank until the write. An entry is dropped when its age
reaches the drop bound, which is 4 in the model against 32 in the design.

The model checks the following.

* The rows that a lookup reads in both macros come from the same write.
* The set that an install writes is the set that it read, so no write falls
  between its read and its write.
* After each write the installed entry is stored, and every valid entry that
  was there before is still stored, was the same branch, or is the reported
  victim.
* A victim is a valid entry that the write removed.
* The same branch is never stored in both ways, and two valid ways have
  exactly one recent bit set.
* No entry stays in the buffer for the bound or longer, and an entry is
  dropped only after lookups took at least ``bound - 3`` of its cycles.
* Every reachable state can reach an empty buffer.

Results
-------

The figures come from ``make model`` with four threads.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 12 24

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``llc_messages``
     - 5,104,303
     - 21,785,405
     - 52 s
     - No error, liveness proved
   * - ``bank_install``
     - 112,238
     - 663,126
     - 4 s
     - No error, liveness proved

The whole of ``make model``, generation and compilation included, took 65 s.
Every cover property of both models was reached. In the message model these
are a rejected line, an installed line with an empty half, a reset between
the beats of a write, a torn line left in the LLC, a merge that keeps an old
group, a merge whose old line belongs to the other region, a merge read, a
group read and a merged write of one line in flight, a group read that
forgets a region whose merged line waits, a second group of a line that waits
for the first write, a group that merges only because it closes behind an
unwritten line of its line number, a plain write over a held group of the
other region, a merge read that waits at the limit, merge data that
waits for the merge register, an outgoing queue full of merges, a staging
store full with merge data, and a reset with a merge read outstanding or with
its data half arrived. In the install model they are a reported victim and an
entry dropped at the bound.

Some larger sizes were run once and are not part of ``make model``. With three
request credits, so that a read can also wait at the LLC ahead of a whole
write, the message model has 10,435,369 states and takes 110 s without error.
With three outgoing lines instead, it has 31,760,179 states and takes 382 s
without error. The install model without error has 212,606 states (7 s) at a
bound of 5 and 724,958 states (19 s) at a bound of 8. At both bounds an entry was dropped
only after lookups took at least ``bound - 3`` of its cycles.

Rules for the specification
---------------------------

The models had to fix the following points, and the specification should
state those that it does not state yet.

* A group read is issued when its miss matches the filter and finds a
  staging line free, and the filter forgets the region then. The filter raises
  one group read at a time and looks up the next miss once that read has won
  the request channel.
* A read of either kind reserves its staging line when it wins the request
  channel, so the staging lines fill in the order of the reads at the pins. A
  merge read can take the line that a miss found free, and the group read then
  waits for the next free line.
* Group reads go ahead of merge reads. A read without a free staging line does
  not hold the turn. When a line write and a read both wait, the one whose turn
  it is keeps the channel until it holds the credits it needs, and the other
  waits even when its own credits are in hand.
* The filter learns a region when its line write issues, and a probe changes
  nothing. Learns go ahead of probes. A group that is not full is merged when
  its probe finds its region or when it closes behind a queued line of its
  line number that is not yet written.
* A miss that matches another region's partial tag clears that tag as well.
  That region's next group that is not full is then written without a merge
  and replaces the region's line, whose entries no read has installed. Like a
  lost learn, this costs capacity only. A copy of the model in which only a
  miss in the region itself ends the hold fails in 19 steps this way.
* The header check compares the check bits of both halves, an empty half
  included.
* For the order of merge reads, a line counts as written once its write has
  won the request channel, because its two beats then reach the LLC ahead of
  every later read.
* The merge limit counts a line from the grant of its merge read until the
  merge unit has read its merge data.
* The merge unit holds one merged line in its register until that line's
  write issues. Merge data can then wait in the staging store, and the merge
  unit takes a new line every four cycles only while the lines ahead of it are
  written as fast.
* The LLC side stays in reset while ``core_rst_n`` is low and leaves reset
  before the clear walk ends, that is within 256 ``core_clk`` cycles after
  ``core_rst_n`` rises. Either side may enter reset first, and a beat or
  credit sent to a side in reset is lost.
* The LLC may perform or drop a line write whose first beat it took before a
  reset. In the model a line torn this way is never read, by group reads or
  merge reads: the reset empties the filter, and the model's only partial-tag
  false match is between the two regions of the shared line, each learned
  only when a whole write of that line issues. The block can also match a
  region of another line by partial tag and then read the torn line (see the
  Requirements on the LLC section of *Ruff-BTB interface*).
* A bank performs one install read-modify-write at a time, in the order that
  it took the entries. It holds both rows that the read returns (192 bits) in
  a register until the write, because a lookup between the two replaces the
  macro outputs. The write takes the next cycle that no lookup takes.
* An entry ages in every cycle that it spends in the buffer until its write,
  also after its read, and it is dropped when the age reaches the bound.
  Without lookups an entry writes within its first four cycles in the buffer,
  so the bound must be at least 4. The model shows at bounds 4, 5 and 8 that
  an entry is dropped only when lookups took all but three of its cycles, so
  at 32 lookups must have taken at least 29.
* An install writes the way that holds the same ``pc`` (tag and offset),
  else the lower invalid way, else the way whose recent bit is clear. It sets
  the recent bit of that way and clears the other. A victim is reported only
  when the chosen way held a valid entry of another ``pc``.
* The install lane waits while a bank's buffer is full, and the drop bound
  limits that wait. The bank offers room from its buffer count at the start
  of the cycle, so a slot freed in a cycle is taken in the next one.

What the models leave out
-------------------------

The message model is not cycle-accurate. Its steps interleave, so it covers
every order of events but says nothing about latency. It uses 2 request
credits instead of 8, 2 response credits instead of 4, 2 staging lines
instead of 64, 2 outgoing lines instead of 24 and a merge limit of 1 instead
of 12. A half is reduced to whether it holds slots, its region and the watched
mark, and a line holds at most two groups. Slot counts, far pairs, targets,
the merge unit's comparison of ``pc`` values (evictions, victims and repeated
entries), the count and first-bit checks of the header, and installs are not
modelled. Group reads carry no data. A probe is answered when its group
closes and the filter learns in the step that issues the write, which keeps
learns ahead of probes. The learn queue and a learn lost from a full queue are
left out. The separate line always merges, at most one of its lines
is queued, and its contents are not checked. Regions that agree in their check
value, the filter's capacity and replacement, the drop of one-entry groups
above the outgoing threshold, ``CTRL`` and ``BASE`` writes and dropped misses
are left out as well.

The install model holds one set. Other sets appear only as lookups that take
the port, and an install to another set would take the port exactly as one
to this set does. The branches carry one bit of fields, and the bound is 4
instead of 32. The victim queue, the clear walk, the lookup pipeline after the
macro read and the install lanes' choice of entries are left out.

Bench cases from earlier drafts
-------------------------------

The final models found no counterexample. Earlier drafts found six, and each
led to one of the rules above. Each becomes a bench case, written here in
terms of the pins and the bench's LLC responder.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Draft rule
     - Counterexample
     - Rule now
   * - The clear walk ends without regard to the LLC side
     - Core reset, both sides reset, ``core_rst_n`` rises, the walk ends while
       the LLC side is still held, a group closes and its first write beat
       reaches the LLC side in reset.
     - The LLC side leaves reset before the clear walk ends.
   * - The header check compares both halves
     - A group with slots only in half 1 is written and read back. Half 0
       carries check bits of zero, and the line is rejected although it holds
       only its own region's entries.
     - An empty half carries its check bits as well, and both halves are
       compared.
   * - A read may take the write's turn when the write lacks credits
     - With one credit in hand and a write waiting, a read goes, a credit
       returns, and a second read goes before the write.
     - The turn holds until its owner has its credits.
   * - Drop bound of 3
     - Two entries arrive in consecutive cycles, and a lookup takes the port
       in the cycle that the second one arrives. The second entry waits for
       the first one's read and write, and it is dropped before its own write
       although no lookup took a cycle of its own wait.
     - The bound is at least 4.
   * - The bound applies only before an entry's read
     - An entry reads its set, then lookups take every cycle and its write
       waits without limit.
     - The entry ages until its write and is dropped at the bound.
   * - The write merges into the macro outputs
     - An entry reads its set, a lookup to another set takes the next cycle,
       and the write merges into that set's row.
     - The read row is held in a register until the write.

Write the cases as follows.

Reset with a slow LLC side
   Run line writes and two group reads so that both are outstanding. Pull
   ``core_rst_n`` low for four cycles while the responder discards its queue
   and restores its count. Let the responder leave reset 256 cycles after
   ``core_rst_n`` rises. Check that ``llc_req_valid`` and ``llc_rsp_credit``
   stay low from the fourth cycle after the fall until ``STATUS.init_done``
   reads 1. Set ``CTRL`` to 3 in the first access after the walk, spill one
   full group of one region and raise a miss in that region. Check that the
   responder takes both write beats and the read without returning a credit
   first, that the read returns that line and that its entries are
   installed.

Line with an empty half
   Spill a group of region R and let its write go. Raise a miss in R. Have the
   responder return beat 0 with count 0 and bits ``[6:0]`` of R's check value,
   and beat 1 with count 2, bits ``[13:7]`` of the check value and two near
   slots. Check that ``INSTALLS`` rises by 2, ``LINES_REJECTED`` is unchanged,
   and lookups of both branches hit five cycles after their fetch. Repeat with
   the slots in beat 0 and beat 1 empty. Repeat once more with an all-zero
   empty half, for a region whose check bits in that half are not zero, and
   check that ``LINES_REJECTED`` rises by 1 and nothing is installed.

Write and reads short of credits
   Have the responder withhold every request credit. Spill four full groups
   of different regions, so that their eight beats use the whole count. Raise
   misses in two of those regions, so that two group reads wait, and close a
   fifth group so that a write waits. Return one credit and check that one
   read goes. Return one more credit ten cycles later and check that nothing
   goes. Return a third credit and check that the write's two beats go in
   consecutive cycles, and that the second read follows the next credit.

Crowded bank without lookups
   Install one group whose twelve entries all fall in bank 0, with
   ``fetch_valid`` low. Check that ``INSTALLS`` rises by 12 and
   ``INSTALLS_DROPPED`` is unchanged. Repeat with fetches to bank 0 in every
   other cycle and check again that nothing is dropped.

Lookups after an install's read
   Install a single entry into bank 0. Start holding ``fetch_valid`` high at
   an address of bank 0 in a cycle that you step from the second response
   beat onwards, one run per cycle over the install window, and hold it for
   40 cycles. In every run check that the entry is either installed (a
   lookup of its ``pc`` hits after the fetches stop) or counted in
   ``INSTALLS_DROPPED``, and that a second group then installs normally.

Lookup to another set between read and write
   Fill set S of bank 0 with one entry and set T of bank 0 with two entries.
   Install a new entry into S while one fetch to set T lands in a cycle that
   you step across the install window, one run per cycle. Check that S then
   holds its old entry and the new one, and that T is unchanged.

Merge cases
-----------

Each new property of the message model was seen to fail once, on a copy of
the model with one rule broken, and the rule was then restored. The
counterexamples are short.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Broken rule
     - Counterexample
     - Property that failed
   * - A merge read ignores earlier unwritten lines of its line number
     - Two groups of R close before R is learned, and the first is written.
       A third group of R closes as a merge, and its merge read goes ahead of
       the second write. The merged write, built from the first line, replaces
       the second group (21 steps).
     - A merged write keeps the newest group of its line
   * - The merge unit skips the header check
     - A group of R is written. A group of S, whose probe matches R's partial
       tag, merges with R's line and keeps R's entries (11 steps).
     - A merged line never holds another region's entries
   * - No merge limit
     - A merge of the separate line and a merge of the shared line both have
       their merge reads outstanding (10 steps).
     - Merge limit kept
   * - ``STATUS.idle`` counts only lines ready to write, as before merges
     - A group of the separate line closes and waits for its merge read, and
       the block reports idle (1 step).
     - Idle only without merges
   * - A queued line holds the turn while it waits for merge data
     - A group read goes while a merge is at the head of the queue, and the
       turn passes to the write. Traffic stops, the merge read waits for the
       turn and the write waits for its merge data (17 steps).
     - No stuck state
   * - The unpacker frees any full staging line
     - The separate line's merge data is freed by the unpacker, and its line
       waits for data that has gone (7 steps).
     - Every outstanding merge read has its staging line
   * - A merge read takes the front of the staging order
     - A group read's first beat has arrived when a merge read goes ahead of
       it in the staging order (17 steps).
     - Every beat the LLC owes has a staging line
   * - A group that is not full merges only when its probe finds its region
     - Two groups of R close after the start, the second with free slots,
       before the first is written. The probe of the second does not find R.
       The first write issues and the filter learns R, and the second write
       replaces the first group (9 steps).
     - A plain write never replaces a group that no read has taken

The last row was a finding of the model under the earlier rule. A second
group of a region that closed before the first group's line write had issued
probed a filter that did not hold the region yet, which happens the first
time after a fill, after a reset and at start. It was written without a merge
and replaced the first group's entries, which no read had taken. The
specification now merges a group that closes behind a queued line of its line
number that is not yet written, whatever its probe finds, and the filter
serves learns ahead of probes, so a probe sees every line write that issued
before it. With the model at that rule, the property holds. A learn lost from
a full queue can still let a later group replace a line unmerged, which costs
capacity only.

Write the merge cases as follows.

Second merge behind the first write
   Spill a group of region R and let its write go. Withhold every request
   credit and close two more groups of R with free slots. Return the credits
   one at a time. Check that the first merge read, the first merged write and
   then the second merge read reach the pins in that order, and that the
   second merged write holds the entries of all three groups.

Merge with the other region's line
   Spill a group of region R and then a group of region S with the same
   ``region[13:0]`` and a different check value, and let both writes go.
   Close a group of R with free slots. Check that its merge read returns S's
   line, ``LINES_REJECTED`` rises by 1 and the write holds R's group alone.

Merge limit
   Have the responder hold every response beat. Close groups with free slots
   in thirteen learned regions of different line numbers. Check that twelve
   merge reads reach the pins and the thirteenth follows only after the
   responder has sent the first line.

Group read between merge read and merged write
   Spill a group of region R and let its write go. Close a second group of R
   and raise a miss in R in the cycle after its merge read. Check that the
   miss installs the first group, the merged write holds both groups, and a
   later miss in R reads the merged line.

Reset with a merge outstanding
   Close a merge and pull ``core_rst_n`` low while its merge read waits at the
   responder. Repeat with the responder holding back beat 1 after it has sent
   beat 0. Check that nothing reaches the pins until the walk ends, that
   ``STATUS.idle`` then reads 1, and that the next group of the region is
   written without a merge read.

Idle with a merge outstanding
   Close a merge with the responder holding its merge read, and clear
   ``CTRL``. Check that ``STATUS.idle`` reads 0 and that a ``BASE`` write is
   ignored until the merged write has gone.

Turn held by a line without merge data
   Close a merge while a miss waits for its group read, so that the group
   read goes first, and then stop all traffic. Check that the merge read
   follows, the merged write goes and ``STATUS.idle`` reads 1.

Second group before the first write
   After a core reset, withhold every request credit and close two groups of
   region R with free slots. Return the credits one at a time. Check that the
   first write, then the second group's merge read and then its merged write
   reach the pins, that ``LINES_MERGED`` rises by 1, and that a miss in R
   installs the entries of both groups. Repeat with the second group in region
   S of the same ``region[13:0]``, and check that its merge read is rejected
   (``LINES_REJECTED`` rises by 1) and its write holds S's group alone.
