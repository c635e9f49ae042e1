=====================================
Lawsonite MDP block specification
=====================================

The block predicts, for each load that rename presents, the distance back in
the store queue to the store that the load depends on. Rename presents up to
two loads per cycle, and each gets a prediction four cycles later on the same
lane. The load-store unit returns the prediction's record with a training
message when the load commits or when it causes an ordering violation. The
block is one core's copy in a 64-core server processor, built in ASAP7 and
clocked at 900 MHz.

The ports, configuration registers and the outcome of every meeting of
requests are specified in the interface description (doc/interface.rst). The
integration notes (doc/integration.rst) state what the core and the chip must
provide.

Organization
============

The predictor holds one untagged base table (T0) and ``NUM_TAGGED`` tagged
tables, T1 to T6 at the chosen size of six. Each table is two single-port
banks of 256 words of 32 bits (``fakeram7_256x32``), so the block holds
fourteen macros. The size was chosen from the first synthesis, as the
section on size below derives.

.. list-table:: Tables
   :header-rows: 1

   * - Table
     - Entries
     - Index
     - Tag
     - History length (branches)
     - Entries in a word
   * - T0
     - 1,024
     - 10 bits
     - none
     - none
     - 2
   * - T1 to T6
     - 512 each
     - 9 bits
     - 11 bits
     - 4, 8, 16, 32, 64, 128
     - 1

History lengths follow L(i) = round(4 x 32^((i-1)/(N-1))) for N tagged
tables. With four tables they are 4, 13, 40 and 128, and with five 4, 10,
23, 54 and 128.

Bit 0 of a table index selects the bank and bits 8 to 1 select the word.
In T0, bit 9 selects the half of the word, so that loads that lie close
together in the program fall in different words.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Contents
   * - ``mdp_history``
     - 256-bit speculative history, folded registers of every tagged table,
       eight checkpoints
   * - ``mdp_lookup``
     - lookup port registers, hashes of both lanes, the lookup pipeline
       registers
   * - ``mdp_table``
     - both banks of one table, bank arbitration, the aging sweep of each
       bank, tag compare for both lanes, the MBIST mux and compare
   * - ``mdp_select``
     - longest match and alternate, confidence threshold, prediction and
       record registers
   * - ``mdp_train``
     - training port registers, message filter, 12-entry queue, update and
       allocation, configuration registers, table clear, aging start
   * - ``mdp_mbist``
     - March C- controller for all fourteen macros, fail flags
   * - ``mdp``
     - clock mux, reset synchronizer, instances

The library cells are used through wrappers: ``mdp_sram`` (macro and its
test bypass), ``mdp_clock_gate`` (integrated clock gate), ``mdp_clock_mux``
and ``mdp_sync`` (two-flop synchronizer).

Release 1.1 adds the configuration register TABLE_OFF, which turns single
tables off, so that a block with a failing macro still predicts from the
tables that remain. Its outcomes are given in the interface description
(section Table disable). The change is a functional ECO on the routed
database of release 1.0. The lookup mask acts on the bank requests of stage
2, and the training mask on the allocation choice of stage 1 and on the
write-valid register of each bank, beside the clear that cancels the write
requests. The stage-3 read path and the path from the queue head to the
write requests therefore keep their gates, and throughput and latency are
unchanged.

Release 1.2 is a second speed grade of release 1.1, with ``core_clk`` at
1 GHz (section Speed grade of 1 GHz).

Entry formats
=============

A tagged word holds one entry. Bits that the table does not define are
written as zero.

.. list-table:: Tagged word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:21
     - tag
   * - 20:14
     - distance
   * - 13:11
     - confidence
   * - 10:9
     - useful counter
   * - 8
     - valid (the entry has been allocated since the last clear)
   * - 7:0
     - zero

A T0 word holds two entries. Half h (0 or 1) occupies bits 16h+15 to 16h.

.. list-table:: T0 half-word
   :header-rows: 1

   * - Bits of the half
     - Field
   * - 15:10
     - zero
   * - 9:3
     - distance
   * - 2:0
     - confidence

Hashes
======

All hashes are formed from the lookup's 40-bit PC (``pc``) and, for tagged
table i, from three folded history registers: ``fold_index[i]`` (9 bits),
``fold_tag[i]`` (11 bits) and ``fold_tag2[i]`` (10 bits). The symbol ^ is
bitwise exclusive OR and narrower operands are zero-extended.

.. list-table:: Hash functions
   :header-rows: 1

   * - Value
     - Definition
   * - T0 index (10 bits)
     - pc[9:0] ^ pc[19:10] ^ pc[29:20] ^ pc[39:30]
   * - PC index fold (9 bits)
     - pc[8:0] ^ pc[17:9] ^ pc[26:18] ^ pc[35:27] ^ pc[39:36]
   * - PC tag fold (11 bits)
     - pc[10:0] ^ pc[21:11] ^ pc[32:22] ^ pc[39:33]
   * - Index of table i (9 bits)
     - PC index fold ^ fold_index[i]
   * - Tag of table i (11 bits)
     - PC tag fold ^ fold_tag[i] ^ (fold_tag2[i] shifted left by one)

Branch history
==============

The history is a 256-bit buffer ``B`` with an 8-bit head ``H``. Appending the
outcome x (1 for taken) writes B[H] = x and then increments H modulo 256. The
newest outcome is B[H-1], and the k-th newest is B[H-k], with indices taken
modulo 256.

Each tagged table i of history length L keeps three folded registers of
widths W = 9, 11 and 10. Appending x updates each of them as::

    fold' = rotate_left_1(fold) ^ x ^ (leaving << (L mod W))

where rotate_left_1 moves bit W-1 to bit 0, and ``leaving`` is the outcome
that leaves the table's window, B[H-L] for the first outcome appended in a
cycle and B[H-L+1] for the second (H being the head before the cycle). All
three folds of a table use the same leaving bit. After a reset the buffer,
the head and every fold are zero.

Up to two outcomes are appended in a cycle, slot 0 first. A slot is appended
when its valid bit is set, and a single valid slot (either) is appended as
the first outcome.

A checkpoint holds a valid bit, the head, the three folds of every tagged
table and, for each
tagged table, the two leaving bits B[H-L] and B[H-L+1] that the next two
appends would use. Saving a checkpoint records the state before slot 0 of
the branches of its own cycle. Restoring a checkpoint loads the head and the
folds, and then appends the outcomes that ``hist_restore_append`` selects,
using the saved leaving bits in place of the buffer. The appended outcomes
are written to the buffer at the restored head, as any append is. A checkpoint that has
not been saved since reset restores the reset state: head, folds and leaving
bits zero. Branches and checkpoints presented in the cycle of a restore are
ignored. The buffer itself is not restored, since the positions behind the
checkpoint's head are still intact under the 128-branch window condition of
the integration notes. The saved leaving bits keep the 256-to-1 selection of
the buffer out of the one-cycle restore loop.

Lookup pipeline
===============

A lookup presented in cycle t gives its prediction on the same lane in cycle
t+4, for every lookup accepted outside reset. The requirements allow six
cycles, so two stages are in reserve.

.. list-table:: Lookup stages
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - t
     - 0
     - the port registers take valid and PC at the end of the cycle
   * - t+1
     - 1
     - hashes from the PC register and the folds as they stand, which hold
       every branch and restore presented before cycle t and none presented
       in cycle t; hash registers
   * - t+2
     - 2
     - bank arbitration, macro address and chip enable; the record's epoch is
       taken in this cycle
   * - t+3
     - 3
     - read data from the macros, tag compare, longest match, alternate,
       threshold; prediction and record registers
   * - t+4
     - 4
     - prediction and record leave from registers

Bank arbitration
----------------

Every bank is arbitrated on its own, in each cycle, in this order of
priority:

#. MBIST, while ``mbist_en`` is high.
#. The table clear, while it runs.
#. A training write.
#. The lookups: a lane requests the bank that bit 0 of its index for this
   table selects. When both lanes request the bank for the same word, one
   read serves both. When they request different words, the lane that lost
   this bank's previous conflict between the lanes wins, and lane 0 wins the
   first conflict after reset and, from release 1.1, the first after the
   bank's table is turned on again. A cycle in which a higher priority takes the
   bank is no conflict between the lanes.
#. The aging sweep of the bank, in a cycle that nobody else uses.

A lookup that loses a table's bank gets no read from that table, and the
table counts as a miss for that lookup only. The lookup is never stalled.

From release 1.1 the bank of a table that TABLE_OFF turns off in the
lookup's stage 2 is not read, and the table counts as not read for both
lanes. While the table is off each of its banks holds its lane priority at
the reset value.

Prediction
----------

In stage 3, tagged table i matches a lane when the lane read it, the word's
valid bit is set and the word's tag equals the lane's tag for the table. The
provider is the matching table with the longest history. Without a match the
provider is T0 if the lane read it, and otherwise there is no provider. The
alternate is the next matching tagged table below the provider, or T0 if
there is none and the lane read T0, and there is no alternate when the
provider is T0.

The prediction hits when there is a provider whose confidence is at least
the threshold (configuration register THRESHOLD). The predicted distance is
the provider's distance when the prediction hits, and zero otherwise.

Record
------

Every prediction carries a record of 208 bits (at six tagged tables), which
the load queue returns unchanged with training. Every field of a table that
the lookup did not read is zero, as is every field of a missing provider or
alternate. Offsets are given for NUM_TAGGED = 6 and follow from the widths
for other sizes (185 bits at five tables).

.. list-table:: Record
   :header-rows: 1

   * - Bits
     - Field
   * - 2:0
     - provider table (0 for T0, i for Ti, 7 for none)
   * - 5:3
     - alternate table (the same code)
   * - 12:6
     - read mask, bit j set when the lookup read table j
   * - 13
     - epoch in the lookup's stage 2
   * - 23:14
     - T0 index
   * - 77:24
     - index of table i at 24 + 9(i-1)
   * - 143:78
     - tag of table i at 78 + 11(i-1)
   * - 155:144
     - useful counter of table i as read, at 144 + 2(i-1)
   * - 162:156
     - provider's distance
   * - 165:163
     - provider's confidence
   * - 172:166
     - alternate's distance
   * - 175:173
     - alternate's confidence
   * - 207:176
     - T0 word as read (both halves)

Training
========

The load-store unit sends two messages per cycle at most. The kinds are an
ordering violation with the true distance D, a commit confirmation with the
distance D to the store that actually produced the load's data, a commit of
a load that had no producing store in flight, and a configuration packet.
Training never reads a table. It rebuilds every word that it writes from the
record, so a write replaces the word as the lookup saw it.

Training stages
---------------

.. list-table:: Training stages
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - t
     - 0
     - the port registers take the message at the end of the cycle
   * - t+1
     - 1
     - configuration packets apply; other messages are filtered and enter
       the queue, or are dropped
   * - t+2 or later
     - 2
     - the oldest one or two queued messages leave the queue; the words that
       they write are computed and registered, except writes to a table that
       is off in this cycle (release 1.1)
   * - t+3 or later
     - 3
     - the registered writes take their banks ahead of the lookups; the
       macros are written at the end of the cycle

Filter
------

A message is dropped in stage 1, and never enters the queue, when any of
these holds:

* the table clear runs in that cycle, or a clear starts in that cycle;
* ``mbist_en`` is high;
* its record's epoch differs from the current epoch;
* its record has no provider, unless it is a violation and TABLE_OFF turns
  T0 off in that cycle (release 1.1);
* it is a confirmation or a commit without a store that would change no
  stored field (under the update rules below);
* the queue has no free entry for it.

The queue's free entries are counted at the start of the cycle, with the
entry of the oldest message free, since it always leaves in stage 2. When one
entry is free and both lanes offer a message, lane 0's enters. Release 1.0
counts its free entries before the messages that leave in the same cycle, so
its queue holds at most eleven messages. A message that another rule drops
takes no entry.

Update rules
------------

Let p be the record's provider, with distance P and confidence C, and D the
message's distance. The provider's word is rebuilt from the record and
written back with these changes.

.. list-table:: Provider update
   :header-rows: 1

   * - Kind
     - Condition
     - Change
   * - violation or confirmation
     - P = D
     - confidence C+1, saturating at 7
   * - violation or confirmation
     - P /= D and C > 0
     - confidence C-1
   * - violation or confirmation
     - P /= D and C = 0
     - distance D, confidence 1
   * - commit without a store
     - C > 0
     - confidence C-1
   * - commit without a store
     - C = 0
     - none (the message is filtered)

A confirmation with P = D also raises the provider's useful counter,
saturating at 3, when the provider is a tagged table and the record has an
alternate whose distance differs from P.

A violation also allocates an entry in the shortest tagged table longer than
the provider that the lookup read and whose recorded useful counter is zero.
The allocated word holds the table's tag from the record, distance D,
confidence 1, useful counter 0 and the valid bit. When no table qualifies,
nothing is allocated.

From release 1.1 the allocated table must also be on in stage 1 of the
message. A violation without a provider in its record, taken in stage 1
while T0 is off, is trained as if T0 were its provider, with the record's
T0 index and T0 word, which are zero because the lookup did not read T0. It
therefore passes the filter, counts every tagged table as longer than the
provider, and forms a T0 write request that the write mask drops while T0
stays off. The choice is made once, in stage 1, so an entry whose table
is off by the message's stage 2 is not allocated at all.

A rebuilt tagged word holds the record's tag for its table, the new distance
and confidence, the record's useful counter (raised where the rule says) and
the valid bit. A rebuilt T0 word is the record's T0 word with the half that
bit 9 of the T0 index selects replaced. The other half is written back as
the lookup read it, so an update can restore a stale value of the partner
entry, whose index differs in bit 9 alone.

Queue and writes
----------------

The queue holds twelve messages in order of arrival, lane 0 before lane 1 in
one cycle (eleven in release 1.0, section Filter). In stage 2 the oldest message always leaves. The next message
leaves with it when none of the banks that it writes is one that the oldest
writes, and otherwise waits at the head for the next cycle. A message writes
at most two banks: the provider's and the allocated table's. Writes are
never merged, so of two messages that write one word the later one's word
stands.

The write requests of stage 2 are registered per bank, in one write-valid
register for each bank, and each register belongs to a fixed table. The
provider code 7 (none) decodes to no bank, so a message without a provider
requests only the bank of its allocation. A violation trained as if T0 were
its provider (release 1.1) requests bank 0 of T0, since its T0 index is
zero. From release 1.1 a request to
a bank of a table that is off in the cycle of its stage 2 is not
registered. The mask of a bank is the TABLE_OFF bit of its own table,
applied beside the clear that cancels the requests, so it needs no select by
a field of the head entry. A request registered before that cycle is still
written. The two oldest messages' banks are compared before this mask, so
the younger can wait a cycle for a bank that neither of them writes while
the table stays off.

Aging
-----

The training unit counts the violations that enter the queue. In a cycle in
which at least one violation enters and the count, with the violations of
that cycle, reaches or passes 2^k (k from configuration register AGING), the
count returns to zero and every tagged bank whose sweep is stopped
at the start of that cycle starts one, so that its first read can come in the next cycle. A bank is
idle in a cycle in which neither MBIST, the clear, a training write nor a
lookup lane requests it. Each tagged bank's sweep is a small state machine
with a word pointer that starts at zero.

.. list-table:: Aging sweep of one bank
   :header-rows: 1

   * - State
     - In each cycle
   * - stopped
     - nothing
   * - read
     - in an idle cycle, read the word at the pointer and go to take
   * - take
     - take the read data; when its useful counter is zero, its valid bit is
       clear or a training write writes the word in this cycle, skip the
       word, otherwise go to write
   * - write
     - when a training write writes the word in this cycle, skip the word;
       otherwise, in an idle cycle, write the word with its useful counter
       decremented and move to the next word

Skipping a word or writing it increments the pointer and goes to read, or
stops the sweep after word 255. A clear start and a reset stop every sweep
and return its pointer to zero.

From release 1.1 the sweeps of a table are held stopped, with their
pointers at zero, at the end of every cycle in which the table is off, and
the table's banks take no sweep access in such a cycle. A sweep start in a
cycle in which the table is off leaves them stopped. The words that a stopped
sweep had not reached are aged by a later sweep.

Table clear
-----------

After reset, and after a CLEAR configuration command, every word of every
bank is written with zero, one word per bank per cycle, all banks together,
in 256 cycles, including the banks of tables that are off. A CLEAR leaves
TABLE_OFF as it is. A clear that starts in cycle s writes word w in cycle
s+1+w (after reset, word w is written in the w-th cycle after the internal
reset falls, counting that first cycle as zero). When a clear starts, the
queue is emptied, the writes computed in that cycle are cancelled, every
aging sweep stops, and messages are dropped until the clear ends. The aging
unit's violation count is kept. Lookups
whose stage 2 falls in a clear cycle lose every bank and get no prediction.
A CLEAR command also inverts the one-bit epoch, so that messages carrying
records from before the clear are dropped. A CLEAR command during a clear
restarts it from word zero and inverts the epoch again. CLEAR on both lanes
in one cycle is one command. A lookup whose stage 2 falls in cycle s itself
reads the tables as they were and carries the old epoch.

The one-bit epoch tells a record from before the latest clear from a newer
one only. The integration notes therefore ask that a clear be issued only
when no record from before the previous clear is outstanding, and that the
load queue discard its records when the block is reset.

MBIST
=====

``mdp_mbist`` runs March C- on all fourteen macros together: up(w0);
up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0), where 0 and 1 are
all-zero and all-one words. Each table compares the read data of its banks
with the expected word, and the controller keeps one sticky fail flag per
macro (bit 2j+b for bank b of table j). The test starts in the first cycle
after the internal reset falls while ``mbist_en`` is high, and
``mbist_done`` rises when the last read has been compared, within 2,600
cycles. While ``mbist_en`` is high, MBIST owns every bank, lookups get no
prediction, training and configuration packets are dropped and no clear
runs. The clear that the reset started waits at word zero and runs once
``mbist_en`` falls, so a lookup whose stage 2 falls between that and the next
internal reset misses every table. ``mbist_en`` changes only while ``core_rst_n`` is asserted, and the
tester resets the block after reading the flags, which clears the tables.
TABLE_OFF has no effect on the test. It is zero throughout, since the test
starts from a reset, and software sets it after the exit reset for a table
whose macro failed.

Clocks, reset and test
======================

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - mbist_en
     - Clock
     - Timed
   * - func
     - 0
     - 0
     - 0
     - core_clk, 1.111 ns
     - every path, with the port budgets
   * - shift
     - 1
     - 1
     - 0
     - test_clk, 10 ns
     - scan chains and test ports
   * - mbist
     - 0
     - 0
     - 1
     - core_clk, 1.111 ns
     - MBIST paths to every macro, functional ports as in func
   * - capture
     - 1
     - 0
     - 0
     - core_clk, 1.111 ns
     - every path, including those from the macro bypass registers to the
       prediction registers, with the internal reset held off, the port
       budgets of func and the test ports as in func

``core_clk`` and ``test_clk`` meet in ``mdp_clock_mux``, which selects
``test_clk`` only while ``test_mode`` and ``scan_en`` are both high. Capture
runs on ``core_clk``, which the core's clock controller pulses at 900 MHz,
so two capture edges can be 1.111 ns apart. Sign-off times mode capture
from release 1.1 on. The two clocks are asynchronous, and both are stopped
while ``scan_en`` changes.

``core_rst_n`` is asynchronous at the pin. Two flip-flops synchronize it, and
their output drives a synchronous reset of every control register. While
``test_mode`` is high the internal reset is held inactive, so that scan
loads the state and no untimed path runs from the pin in capture. Every
register but the two synchronizer flops is a plain flip-flop, so every one
of them becomes a scan flop, and the flow stitches eight chains.

Clock gates sit on the checkpoints, the training queue entries, the lookup
record pipeline, the MBIST controller and the macros' test bypass registers.
Every gate's enable includes the internal reset where the gated registers
have one.

In test mode each macro's chip enable is held low and a 32-bit bypass
register stands in for its read data. The register loads, in every cycle in
which the bank is enabled and in every mode, bits 31:8 of the write data and bits 7:0 of the
write data XORed with the address (the write data counting as zero on a
read). Scan then controls the data that reaches the tag compare and the
select, and observes the address, write enable and data that reach the
macro.

Timing budget
=============

At SS, 0.63 V, 100 C with a cycle of 1,111 ps. The SRAM has a typical view
only, so its delays are derated by 10%. Uncertainty is 33 ps for setup and
8 ps for hold, and OCV is 5%.

.. list-table:: Read path, stage 3
   :header-rows: 1

   * - Step
     - ps
   * - macro clock to read data, derated
     - 240
   * - bank select, T0 half select and test bypass mux
     - 60
   * - 11-bit tag compare
     - 110
   * - wire from the farthest bank to the select, buffered
     - 270
   * - longest match, alternate and threshold over seven tables
     - 90
   * - setup, uncertainty and OCV
     - 110
   * - total
     - 880

The restore loop runs from the history port registers: clock to output 75,
fan-out of the checkpoint number and the 8-to-1 checkpoint mux 175, two
appends of the fold update and the select into the fold registers 150, about
400 ps with setup and margins. The saved leaving bits keep the 256-to-1
buffer selection out of this loop. The hash takes three levels of XOR after
a fan-out of each fold to both lanes, about 200 ps. Inputs arrive 500 ps
(lookups and history) or 611 ps (training) into the cycle and go straight
into port registers. Predictions leave from registers beside the north pins,
with about 500 ps for clock to output and wire once uncertainty and OCV are
taken off.

SLVT is kept for the select and compare path and stays under 25% of
instances. Flip-flops, clock gates and the clock tree's cells are LVT, with
three exceptions in the delivered layouts: the hold repair moves some
launching flops to RVT, the ECO of release 1.1 gives six of its seven
TABLE_OFF flops RVT masters, and release 1.1's finish moves the clock leaf
buffers of its new flops to SLVT (the counts of each layout are in
runs/queue.rst).

Size
====

The plan sized the block at about 45,000 placed instances with five tagged
tables, and allowed four to six once trial synthesis gave the area. Generic
synthesis of the whole RTL gave 21,220 cells at five tagged tables and
23,614 at six (runs/trial_synthesis.rst), so six tables come nearest the
planned size and were chosen. The estimate was then corrected to about
34,000 placed instances at six tagged tables, and the cell ceiling of
sign-off is twice that, 68,000. The mapped netlist at six tables holds 28,138
cells, of which 5,844 are flip-flops, 39 clock gates and 14 macros, in
8,606 um2 with 4,816 um2 of macros. With the clock tree, hold repair (2,035
buffers) and the other repairs, the routed block of release 1.0 holds 31,847
placed cells, fill and taps aside (runs/signoff.rst).

Floorplan
=========

The RTL is frozen at commit 9b0b3e1, and with it the outline: a die of
184.464 x 95.040 um (17,531 um2) around a core of 180.144 x 90.720 um
(16,343 um2). Later RTL changes need a reason from a report, a review or a
failing test.

The outline is a rectangle of about 2:1 with its long edges north and
south, sized for 56% utilization of the core with the macros. From the
synthesized area with scan flops (4,216 um2 of cells and 4,916 um2 of
macros) the core is 180.14 x 90.72 um and the die 184.46 x 95.04 um, with a
2.16 um margin. Since the freeze the flow sets this outline as given, and
stops when a netlist fills more than 58% of the core. The channels and the
west strip are sized inside it, and the floorplan check fails when the die
or the core differs from it or an instance lies outside the core.

.. list-table:: Floorplan
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - macro
     - 8.36 x 42 um
     - fakeram7_256x32
   * - table channel
     - 7.78 um
     - two 2 um halos and the largest table's logic (74.9 um2) at 50%
       density over the macro height, rounded up to the placement grid
   * - pair
     - 24.50 um
     - two macros and a channel
   * - west strip
     - 8.67 um
     - the core width less seven pairs, at least 8 um
   * - macro row
     - y = 25.92 to 67.92 um
     - one row across the middle; 25.92 um south band, 22.80 um north band

The fourteen macros stand in one row, seven pairs from T0 in the west to T6
in the east. Each table's bank 0 is mirrored, so that the pins of both
banks, which lie on one long edge of the macro, face the table's channel.
Neighbouring pairs stand back to back. The channel holds the table's
arbitration, compare, aging sweep and MBIST multiplexers. The band north of
the row holds the lookup registers, hashes, history and select, and the band
south of it the training unit and MBIST controller. The west strip carries
the clock mux, the reset synchronizer and the traffic that passes the row.

.. list-table:: Pin edges
   :header-rows: 1

   * - Edge
     - Ports
   * - north
     - ``lkp*``, ``hist*``, ``pred*``
   * - south
     - ``trn*``
   * - west
     - ``core_clk``, ``test_clk``, ``core_rst_n``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``, ``mbist_*``

Signals route on M1 to M7. M8 and M9 carry supply only.

Power grid
==========

The grid runs from the cell rails to M9, and supply enters only at package
bumps on a 50 um array with VDD and VSS alternating in a checkerboard.

.. list-table:: Grid
   :header-rows: 1

   * - Layer
     - Straps
   * - M1, M2
     - cell rails, 0.018 um on a 0.54 um pitch
   * - M5
     - vertical, 0.12 um on 5.4 um in the cell area, on 1.08 um over the
       macros' M4 supply pins
   * - M6
     - horizontal, 0.288 um on 5.4 um
   * - M7
     - 0.544 um on 8.64 um, and on 2.88 um over the macro row
   * - M8, M9
     - 1.6 um on 4.0 um, over nearly the whole block

The vias between M6 and M7 have a 0.34 by 0.08 um cut pitch and those
between M8 and M9 a 0.114 um cut pitch, so that multi-cut arrays keep the
rules. The die holds four columns and two rows of bumps, the first at
(17.23, 22.52) um from the die's origin, so each rail has four bumps. Each
bump is modelled as three source points on every M9 strap under its 16 um
pad.

The limit is 3% of the supply at 1.25 times the peak-workload power. Drop is
linear in current, so this is 2.4% at the peak power, which the sign-off
check applies.

Speed grade of 1 GHz
====================

Release 1.2 runs ``core_clk`` at 1 GHz for the faster bin of the core. Its
function is that of release 1.1, TABLE_OFF included, and it behaves the same
at the ports cycle for cycle, with a latency of four cycles and two lookups
accepted every cycle. The testbench and model of release 1.1 check it
unchanged. The grade takes the place of release 1.1 in the same core tile,
so the outline, the pins (every shape from the abstract of release 1.1), the
macro placement and the power grid are those of release 1.1.

The grade is a new implementation from the RTL of release 1.1, not an ECO
of the 900 MHz database. It is synthesized at 1.000 ns and placed, clocked
and routed in a build folder of its own (``build/1ghz``), and it is signed
off by its own configuration (``signoff/mdp_1ghz.toml``), with its own views
in views/1ghz/. In capture, pulses of ``core_clk`` can be 1.000 ns apart.

.. list-table:: Targets of the 1 GHz grade
   :header-rows: 1

   * - Item
     - Target
   * - ``core_clk``
     - 1.000 ns in func, mbist and capture
   * - ``test_clk``
     - 10 ns in shift
   * - uncertainty and OCV
     - 33 ps for setup, 8 ps for hold, 5% OCV as at 900 MHz
   * - ``lkp*``, ``hist*`` and ``scan_in`` inputs
     - arrive 450 ps after the clock (45% of the cycle)
   * - ``trn*`` inputs
     - arrive 550 ps after the clock (55%)
   * - ``pred*``, ``scan_out``, ``mbist_done`` and ``mbist_fail`` outputs
     - needed 500 ps before the next clock (50%)
   * - outline
     - the frozen die of 184.464 x 95.040 um
   * - macro power for the IR map
     - 2.0 mW for a macro accessed every cycle
   * - SLVT cells
     - at most 25% of instances
   * - static IR drop
     - at most 3% per rail at 1.25 times the peak-workload power

Every port budget takes the same share of the cycle as at 900 MHz. The macro
power is the 1.8 mW of the 900 MHz grade scaled with the frequency, and the
peak workload is that of the 900 MHz grade, run at 1 GHz.

An RTL change for timing, if one is needed, goes into the grade's source
only. It must keep the behaviour at the ports cycle for cycle and the
latency of four cycles, and it must leave the stage-3 compare and select and
the restore loop within one cycle each.

Derivative with four tagged tables
==================================

Release 1.3 is a derivative of the block for a lower-cost core. Its
function is that of release 1.1, TABLE_OFF included, with four tagged
tables (T1 to T4, history lengths 4, 13, 40 and 128), so it holds ten
macros in five pairs. It runs at 900 MHz with the clocks, modes and port
budgets of release 1.0, under the same limits on timing, IR drop, SLVT
share and layers. The record is 162 bits wide, TABLE_OFF has five bits
and ``mbist_fail`` ten, and the interface description gives the widths at
both sizes.

The derivative is a new implementation, not an ECO. Its source is the RTL
of release 1.1 with ``NUM_TAGGED`` set to 4 in a copy, and release 1.0's
stages build it in ``build/t4`` with the settings of flow/t4/settings.tcl.
It is signed off by its own configuration (``signoff/mdp_t4.toml``), with
its own views in views/t4/.

Size of the derivative
----------------------

The mapped netlist (``make t4-synth``) holds 22,498 cells, of which 4,521
are flip-flops, 35 clock gates and 10 macros, in 6,427 um2 with 3,440 um2
of macros. The plan estimated about 24,000 placed instances, and the cell
ceiling of sign-off is twice that, 48,000. The routed block holds
25,646 placed cells, fill and taps aside (runs/t4.rst).

Outline of the derivative
-------------------------

The outline is derived as in section Floorplan, from the derivative's own
netlist (``make t4-floorplan``). The synthesized area with scan flops is
3,317 um2 of cells, and the ten macros cover 3,511 um2. At 56% utilization the core needs
12,193 um2. Its height is the square root of half that area, rounded up to
the row pair pitch of 0.54 um, which gives 78.300 um. Its width is the area
over the height, rounded up to the placement grid of 0.432 um, which gives
155.952 um. A margin of 2.16 um gives a die of 160.272 x 82.620 um
(13,242 um2), and the utilization is 55.9%.

The outline was frozen at the derivative's first full pass (runs/t4.rst),
and the flow sets it as given. ``make t4-outline`` fails when the frozen
core differs from the one that the floorplan derives from the netlist.
Since the freeze, ``signoff/mdp_t4.toml`` holds a die-area goal of at most
13,242 um2.

Floorplan of the derivative
---------------------------

.. list-table:: Floorplan of the derivative
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - macro
     - 8.36 x 42 um
     - fakeram7_256x32
   * - table channel
     - 7.78 um
     - two 2 um halos and the largest table's logic (75.2 um2) at 50%
       density over the macro height, rounded up to the placement grid
   * - pair
     - 24.50 um
     - two macros and a channel
   * - five pairs
     - 122.48 um
     - T0 to T4
   * - width beside the pairs
     - 33.47 um
     - the core width less five pairs
   * - east strip
     - 16.42 um
     - half the width beside the pairs, rounded down to the placement grid
   * - west strip
     - 17.06 um
     - the rest of the width beside the pairs
   * - macro row
     - y = 19.44 to 61.44 um
     - one row across the middle; 17.28 um south band, 19.02 um north band

The ten macros stand in one row, five pairs from T0 in the west to T4 in
the east, with bank 0 of each table mirrored and neighbouring pairs back to
back, as in release 1.0. The bands and the west strip hold the same logic
as there.

The channels keep the width derived from the largest table's logic, as in
release 1.0. A wider channel would lengthen the row, and with it the wire
from the farthest bank to the select logic, which lies on the stage-3 read
path. The width beside the pairs is therefore split between the west strip
and an east strip (``east_strip_share`` 0.5), so that the row stands
centred under the north and south edges, whose pins serve every table
alike. The row's centre lies 0.32 um east of the die's. The west strip
keeps the clock mux, the reset synchronizer and the test logic beside the
west pins.

The pins lie on the edges of release 1.0 (section Floorplan, table Pin
edges). The die holds three columns and two rows of bumps on the 50 um
array, the first at (30.14, 16.31) um from the die's origin, so each rail
has three bumps. The grid layers and straps are those of section Power
grid.
