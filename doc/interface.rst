====================
Interface of ``mdp``
====================

All ports are sampled and driven on the rising edge of ``core_clk``, except
the scan ports in shift mode, which use ``test_clk``. A cycle is one period
of ``core_clk``. An input presented in cycle t is held through cycle t and
is taken by a port register at the rising edge that ends the cycle. Every
output comes from a register. There is no back-pressure on any port.

Sizes
=====

The block is built with six tagged tables (T1 to T6) in releases 1.0 to 1.2
and with four (T1 to T4) in release 1.3. Together with the base table T0
that gives ``NUM_TABLES`` tables of two banks each. The ports, registers and
outcomes are the same at both sizes, except for the widths below.

.. list-table:: Widths that follow the number of tagged tables
   :header-rows: 1

   * - Item
     - Six tagged tables
     - Four tagged tables
   * - tables (``NUM_TABLES``)
     - 7
     - 5
   * - macros, and bits of ``mbist_fail``
     - 14
     - 10
   * - bits of ``predn_record`` and ``trnn_record`` (``RECORD_W``)
     - 208
     - 162
   * - bits of TABLE_OFF, and of the record's read mask
     - 7
     - 5

Ports
=====

Lookups and history enter on the north edge, from the same stage of rename.

.. list-table:: Lookup and history ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``lkp0_valid``, ``lkp1_valid``
     - in
     - 1
     - a load is presented on the lane
   * - ``lkp0_pc``, ``lkp1_pc``
     - in
     - 40
     - the load's PC
   * - ``hist_valid``
     - in
     - 2
     - a conditional branch in slot 0 and slot 1; slot 0 is older
   * - ``hist_taken``
     - in
     - 2
     - its outcome, 1 for taken
   * - ``hist_ckpt_valid``
     - in
     - 1
     - save a checkpoint of the history as it stands before slot 0 of this
       cycle
   * - ``hist_ckpt_id``
     - in
     - 3
     - checkpoint number
   * - ``hist_restore_valid``
     - in
     - 1
     - restore a checkpoint
   * - ``hist_restore_id``
     - in
     - 3
     - checkpoint number
   * - ``hist_restore_append``
     - in
     - 2
     - outcomes to append after the restore, slot 0 first
   * - ``hist_restore_taken``
     - in
     - 2
     - the appended outcomes

Predictions leave on the north edge. Every field is zero in a cycle in which
``valid`` is low.

.. list-table:: Prediction ports (n = 0, 1)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``predn_valid``
     - out
     - 1
     - the prediction for the lookup presented on lane n four cycles earlier
   * - ``predn_hit``
     - out
     - 1
     - the load is predicted to depend on a store
   * - ``predn_distance``
     - out
     - 7
     - distance back in the store queue when ``hit`` is set, else zero
   * - ``predn_record``
     - out
     - ``RECORD_W``
     - the record (section Record), returned with training

Training and configuration enter on the south edge, from the load-store unit.

.. list-table:: Training ports (n = 0, 1)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``trnn_valid``
     - in
     - 1
     - a message is presented on the lane; lane 0 is older
   * - ``trnn_kind``
     - in
     - 2
     - 0 violation, 1 confirmation, 2 configuration, 3 commit without a
       producing store
   * - ``trnn_distance``
     - in
     - 7
     - true distance (violation), distance to the producing store
       (confirmation), unused otherwise
   * - ``trnn_record``
     - in
     - ``RECORD_W``
     - the prediction's record; for configuration, bits 3:0 are the register
       address and bits 19:4 the data; the other bits are ignored

Clocks, reset and test enter and leave on the west edge.

.. list-table:: Clock, reset and test ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - functional clock, 900 MHz
   * - ``test_clk``
     - in
     - 1
     - scan shift clock, 100 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - reset, active low, asynchronous at the pin
   * - ``test_mode``
     - in
     - 1
     - test mode; static in each mode
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; static in each mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - eight scan chains
   * - ``mbist_en``
     - in
     - 1
     - run the memory test after the next reset
   * - ``mbist_done``
     - out
     - 1
     - the memory test has finished
   * - ``mbist_fail``
     - out
     - one per macro
     - bit 2j+b is set when bank b of table j failed; sticky until reset

Record
======

The record is packed from bit 0 in the order of the table below, with no
gaps, so its offsets follow from the field widths and ``NUM_TAGGED``. The
fields of the tagged tables are placed T1 first.

.. list-table:: Record fields
   :header-rows: 1

   * - Field
     - Bits, six tagged tables
     - Bits, four tagged tables
   * - provider table (0 for T0, i for Ti, 7 for none)
     - 2:0
     - 2:0
   * - alternate table (the same code)
     - 5:3
     - 5:3
   * - read mask, bit j set when the lookup read table j
     - 12:6
     - 10:6
   * - epoch in the lookup's stage 2
     - 13
     - 11
   * - T0 index
     - 23:14
     - 21:12
   * - index of table i, 9 bits each
     - 77:24, table i from 24 + 9(i-1)
     - 57:22, table i from 22 + 9(i-1)
   * - tag of table i, 11 bits each
     - 143:78, table i from 78 + 11(i-1)
     - 101:58, table i from 58 + 11(i-1)
   * - useful counter of table i as read, 2 bits each
     - 155:144, table i from 144 + 2(i-1)
     - 109:102, table i from 102 + 2(i-1)
   * - provider's distance
     - 162:156
     - 116:110
   * - provider's confidence
     - 165:163
     - 119:117
   * - alternate's distance
     - 172:166
     - 126:120
   * - alternate's confidence
     - 175:173
     - 129:127
   * - T0 word as read (both halves)
     - 207:176
     - 161:130

Configuration registers
=======================

A configuration packet applies at the end of its stage 1 (cycle t+1 for a
packet presented in cycle t), so the new value is in force from cycle t+2.
It never enters the training queue and is not delayed by queued messages.
Packets apply in every cycle outside reset and MBIST, during a clear too.
Addresses not listed are ignored, as are the data bits that a register does
not use.

.. list-table:: Configuration registers
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Function
   * - 0
     - THRESHOLD
     - data[2:0]
     - 1
     - a provider's prediction hits when its confidence is at least this
   * - 1
     - AGING
     - data[3:0]
     - 10
     - an aging sweep starts every 2^AGING violations
   * - 2
     - CLEAR
     - none
     - none
     - starts the table clear and inverts the epoch
   * - 3
     - TABLE_OFF
     - data[NUM_TABLES-1:0]
     - 0
     - bit j set turns table Tj off (release 1.1 on, section Table disable)

TABLE_OFF exists from release 1.1 on. Release 1.0 ignores a packet to
address 3, as it ignores every address that is not listed.

Table disable
=============

From release 1.1 a table can be turned off by setting its bit in TABLE_OFF,
so that a block whose macro has failed the memory test can go on predicting
from the tables that remain. Lookups, training and the aging sweep leave a
table that is off alone, except that the training writes registered by the
end of the cycle before the new value is in force are still written
(section Stage boundary). Its macros keep their contents, and the table
clear, reset and MBIST still cover its banks.

A reset sets TABLE_OFF to zero with the other configuration registers, so
every table is on after a reset, the reset that ends MBIST included, and
software writes TABLE_OFF again after each reset. To keep a table off from
the start, the packet must be presented in cycle R+254 or earlier (section
Reset). It then applies to the bank requests of every lookup that can read
a table after the clear, because lookups presented before cycle R+254 have
their stage 2 in the clear. It also applies to the stage 1 of every
violation and confirmation, because these are taken from cycle R+255 on.

Stage boundary
--------------

A TABLE_OFF packet presented in cycle t is in force from cycle t+2, as for
the other configuration registers. Each step below uses the value in force
in the cycle in which the step is made, so the boundary falls at a
different presentation cycle for each. Stages are numbered as in the
specification.

.. list-table:: Steps that use TABLE_OFF (packet presented in cycle t)
   :header-rows: 1

   * - Step
     - Stage
     - Uses the new value for
   * - bank requests of a lookup
     - lookup stage 2
     - lookups presented in cycle t or later
   * - training filter and allocation choice
     - training stage 1
     - messages presented in cycle t+1 or later
   * - training write requests
     - training stage 2
     - messages that leave the queue in cycle t+2 or later
   * - aging sweep of the table
     - held stopped, with its pointer at zero, at the end of every cycle in
       which the table is off
     - accesses and sweep starts in cycle t+2 or later

A lookup's stage 3 and its record follow the bank reads that were granted in
its stage 2, whatever TABLE_OFF holds by then. A message presented in cycle
t, on either lane, makes its allocation choice with the old value and forms
its write requests with the new one. A write request registered at the end
of cycle t+1 or earlier is written in its stage 3, even to a table that is
off from cycle t+2.

Outcomes
--------

.. list-table:: Outcomes while table Tj is off
   :header-rows: 1

   * - Event
     - Outcome
   * - lookup
     - Tj's banks are not read, and the record shows Tj as not read. Each
       bank of Tj holds its lane priority at the reset value, so after Tj is
       turned on again lane 0 wins the first conflict for each bank. Read mask bit j is zero, and so are
       Tj's index, tag and useful counter (for T0, the T0 index and the T0
       word). Provider and alternate are chosen from the tables that were
       read, by the rules of the specification.
   * - lookup with T0 off
     - Without a tagged match there is no provider and the prediction
       misses. T0 is never the alternate.
   * - lookup with every table off
     - As for a lookup that misses every table. ``valid`` is high, ``hit``
       low and ``distance`` zero. The record holds provider and alternate 7
       (none) and the epoch as taken, and every other field is zero.
   * - training message whose record shows Tj as read (a lookup from before
       Tj was turned off)
     - Filtered and applied as any message is, except that no write enters
       Tj. A provider write to Tj is dropped, and the message's allocation,
       if it has one, is still made.
   * - violation
     - Allocates in the shortest tagged table that is longer than the
       provider, was read by the lookup, has a zero useful counter in the
       record and is on in the message's stage 1. A table that is off is
       skipped and the next one that qualifies is taken. When none
       qualifies, nothing is allocated.
   * - violation whose stage-1 choice is Tj, with Tj turned off before its
       stage 2
     - Allocates nothing. The choice is not made again, so no other table
       gets the entry. The provider write is made if the provider's table
       is on.
   * - violation with T0 off in its stage 1 and no provider in its record
     - Is trained as if T0 were its provider, with the record's T0 index and
       T0 word (zero in the record of a lookup that did not read T0). It
       passes the filter, enters the queue and counts toward the aging start
       like any violation. It allocates as a violation does, with every
       tagged table counting as longer than T0, and allocates nothing when
       no table qualifies. Its T0 write request is formed like any base
       provider update, so it counts as a write to the T0 bank of its index
       when the two oldest messages are compared, and it is dropped when T0
       is off in the cycle in which it is formed. Software turns T0 on
       again only together with a CLEAR on the other lane in the same
       cycle, which empties the queue, so that no such write reaches T0
       (row Tj turned on again).
   * - confirmation or commit without a store, with no provider in its
       record
     - Dropped in stage 1, whatever TABLE_OFF holds.
   * - aging sweep of a bank of Tj
     - Neither reads nor writes the bank. A sweep of Tj that is running
       when Tj goes off makes no access from cycle t+2, and is stopped at
       the end of cycle t+2, in whichever step it is, with its pointer back
       at zero. A sweep start in cycle t+1 of a packet that turns Tj off
       makes no access either, and a start in the last cycle before Tj is
       on again leaves its sweeps stopped. The words that it had not reached are
       aged by a later sweep. While Tj is off a sweep start leaves its
       sweeps stopped. A clear start or a reset stops the sweep as in
       release 1.0.
   * - table clear, reset, MBIST
     - Unchanged. The clear writes zero to every bank of every table, MBIST
       tests and flags every macro, and a reset empties the tables through
       the clear that follows it. A CLEAR does not change TABLE_OFF.
   * - Tj turned on again
     - Tj holds what it held when it was turned off (packet in cycle t),
       after the writes registered by the end of cycle t+1, unless a clear
       or a reset has run since, which leaves it zero. Records of lookups
       made while it was off show it as not read, so it is written only for
       records from before it was turned off, for lookups that read it
       after the change and, for T0, by a violation that was trained as if
       T0 were its provider and leaves the queue after T0 is on again. That
       write follows the base update rule: with the zero T0 index and word
       of such a record, T0 entry 0 takes the violation's distance with a
       confidence of one, and entry 512, which shares its word, is cleared.
       A CLEAR on the other lane in the cycle of the packet that turns T0
       on cancels every queued message, so it is the only way to turn T0
       on empty. To turn a tagged table on empty, software issues a CLEAR
       on the other lane in the same cycle as the TABLE_OFF packet, or
       earlier while the table is still off.

Reset
=====

``core_rst_n`` must be held low for at least four rising edges of
``core_clk``. It is synchronized by two flip-flops, so the internal reset
rises two edges after the pin is first sampled low and falls two edges after
the pin is first sampled high. While ``test_mode`` is high the internal
reset is held low.

The internal reset clears every control register: the port registers, the
history (buffer, head, folds and checkpoint valid bits), the lookup and
training pipelines, the queue, the configuration registers (to their reset
values), the epoch (to zero), the arbitration state, the aging sweeps, the
MBIST controller and its flags, and the outputs. The macros keep their
contents until the table clear that follows the reset overwrites them.

Let R be the first cycle in which the internal reset is low, which is the
cycle that begins with the second rising edge at which ``core_rst_n`` is
sampled high. Inputs presented in cycle R are the first that are taken.
While the internal reset is high no port accepts a transfer, and every
output register loads zero at the end of each cycle of the internal reset.
A prediction due in the first cycle of the internal reset therefore still
appears, and no later one does until lookups presented from cycle R on.

.. list-table:: First cycles after reset (functional mode)
   :header-rows: 1

   * - Request
     - First cycle accepted
     - Outcome
   * - lookup
     - R
     - prediction four cycles later; no hit until the clear has ended, that
       is for lookups presented before cycle R+254
   * - branch, checkpoint, restore
     - R
     - the history takes it at the end of cycle R+1
   * - configuration packet
     - R
     - applies at the end of cycle R+1
   * - violation or confirmation
     - R+255
     - earlier messages meet the clear in stage 1 and are dropped

Timing at the ports
===================

.. list-table:: Port budgets in the functional, MBIST and capture modes
   :header-rows: 1

   * - Ports
     - Budget
   * - ``lkp*``, ``hist*``
     - inputs arrive 500 ps after the clock
   * - ``trn*``
     - inputs arrive 611 ps after the clock
   * - ``pred*``
     - outputs are needed 556 ps before the next clock
   * - every port
     - driven by a BUFx2 cell and loaded with 4 fF

Where requests meet
===================

.. list-table:: Outcomes of meeting requests
   :header-rows: 1

   * - Requests
     - Outcome
   * - two lookups in one bank, same word
     - one read serves both lanes
   * - two lookups in one bank, different words
     - the lane that lost this bank's previous lane conflict reads; lane 0
       wins the first conflict after reset and, from release 1.1, the first
       after the table is turned on again; the other lane misses the table
   * - a lookup and a training write in one bank
     - the write wins; the lookup misses the table
   * - a training write and a later lookup of the same word
     - a lookup whose stage 2 follows the write's stage 3 reads the new word
   * - a lookup during the clear or during MBIST
     - the lookup misses every table: ``valid`` high, ``hit`` low, provider
       and alternate fields 7 (none), epoch as taken, every other record
       field zero
   * - both training lanes on one bank or one word
     - the younger message waits a cycle at the head of the queue; writes
       are not merged, so the later message's word stands
   * - the aging sweep and a lookup or training write
     - the sweep uses idle cycles only; a training write to the swept word
       between the sweep's read and write cancels the sweep's write
   * - a configuration packet and queued training
     - the packet applies in its stage 1, ahead of older queued messages;
       a CLEAR empties the queue
   * - both lanes write one configuration register in one cycle
     - lane 1's value stands
   * - a CLEAR and everything in flight
     - queued messages, the writes computed in that cycle and the aging
       sweeps are cancelled; messages in stage 1 from then until the clear
       ends are dropped; lookups whose stage 2 falls in the clear miss every
       table; records from before the CLEAR carry the old epoch and are
       dropped
   * - a full queue
     - the message is dropped; with twelve messages queued at the start of the
       cycle one entry is free, and lane 0's message enters (release 1.0: its
       queue holds at most eleven, and with eleven queued only lane 0's
       message enters)
   * - a restore and branches or a checkpoint in the same cycle
     - the branches and the checkpoint are ignored
   * - a checkpoint or restore and a lookup in the same cycle
     - the lookup's hash does not see them; a lookup in the next cycle does
   * - two branches in one cycle
     - slot 0 is appended first; a lone valid slot 1 is appended as slot 0
       would be
   * - MBIST and functional traffic
     - MBIST owns every bank; lookups miss every table; training and
       configuration packets are dropped; no clear runs
   * - a message whose record has no provider, or an old epoch
     - dropped in stage 1, except, from release 1.1, a violation with no
       provider and the current epoch while T0 is off in its stage 1
       (section Table disable)
   * - a confirmation or commit without a store that would change nothing
     - dropped in stage 1 and makes no bank request
   * - a TABLE_OFF packet and lookups in flight
     - A lookup presented in the packet's cycle or later makes its bank
       requests with the new value, and an earlier one with the old value.
       Each prediction and record agrees with the reads that its lookup was
       granted.
   * - a TABLE_OFF packet and training in flight
     - A message presented in the packet's cycle or earlier has made its
       filter decision and allocation choice with the old value. A write
       request is dropped when its table is off in the cycle in which the
       request is formed, so a request registered at the end of the cycle
       after the packet, or earlier, is written even to a table that the
       packet turns off.
   * - two queued messages that share a bank of a table that is off
     - The younger waits a cycle at the head of the queue as in release 1.0,
       because the banks of the two messages are compared before writes to
       tables that are off are dropped. With T0 off, two violations that
       were trained as if T0 were their provider always share bank 0 of T0
       in this way, since such a record holds T0 index 0, so only one of
       them leaves the queue in a cycle. Neither writes the bank while the
       table stays off. The younger writes it if the table is on when the
       younger leaves the queue.
   * - both lanes write TABLE_OFF in one cycle
     - Lane 1's value stands for the whole register. The two values are not
       merged.
   * - TABLE_OFF on one lane and CLEAR on the other, both in cycle t
     - Both apply. The clear starts in cycle t+1 and writes every bank of
       every table, and the new TABLE_OFF is in force from cycle t+2. A
       table turned on in this way is empty, and no lookup reads its old
       contents.
   * - a TABLE_OFF packet during the clear
     - It applies as in any other cycle. The clear goes on over every bank,
       and lookups miss every table until the clear ends and then follow
       TABLE_OFF.
   * - a TABLE_OFF packet during MBIST
     - Dropped, as every configuration packet is. TABLE_OFF keeps its value,
       which is zero because MBIST starts from a reset.
   * - tables turned off and throughput
     - Unchanged. Two lookups are accepted every cycle, each prediction
       leaves four cycles after its lookup, and the training stages and the
       queue keep their timing.
