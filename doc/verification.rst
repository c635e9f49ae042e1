============
Verification
============

The testbench (tb/mdp_tb.sv) drives the block and a cycle-accurate
reference model (model/mdp_model.sv) with the same inputs, and compares
every prediction output and ``mbist_fail`` with the model in every cycle
after the reset has acted. Both were written from the specification and the
interface description. Each run is chosen by ``+test=NAME`` and, for random
traffic, ``+seed=N``, and ends with ``BENCH PASS`` or stops at the first
mismatch with ``BENCH FAIL``.

The macro model (tb/models/fakeram7_256x32.sv) also counts the accesses of
its bank and keeps the pins of the latest one in a package that the
testbench reads. It finds its bank from its instance name alone, which holds
in the RTL and in the flat netlists. In every cycle outside reset, MBIST and
test mode, each bank's chip enable, write enable, address and write data must
equal the model's, so a bank is enabled only for a lookup, a training write,
a sweep access or the clear. During MBIST every bank must see exactly the
2,560 accesses of March C-, 1,280 of them writes, before ``mbist_done``
rises and none after it. In test mode no macro may be enabled at all.

.. list-table:: Bench runs
   :header-rows: 1

   * - Run
     - Traffic and explicit checks
   * - ``test=smoke``
     - a violation allocates in T1 and hits; a confirmation raises
       confidence
   * - ``test=workload``
     - the peak workload: two lookups with uncorrelated PCs every cycle, two
       training writes per cycle to different banks, a restore every 16
       cycles; prints ``FIGURE lookup_rate``, ``FIGURE lookup_latency`` and
       the count of dropped messages
   * - ``test=conflicts``
     - both lanes on one word and on different words of a bank, conflicts in
       every second cycle, a lookup against a training write
   * - ``test=history``
     - repair after a misprediction in slot 0 and in slot 1, branches and
       restores in and before a lookup's cycle, a checkpoint in a restore
       cycle, a restore of an unsaved checkpoint
   * - ``test=training``
     - both halves of a T0 word trained alternately, the stale partner half,
       allocation, useful counters, commits without a store, the no-change
       filter, a full queue
   * - ``test=config``
     - THRESHOLD, AGING, lane 1 winning a register, CLEAR with messages in
       every stage and in the queue, a CLEAR during a clear, the epoch,
       training at R+254 and R+255
   * - ``test=reset``
     - resets of the minimum length at random points of random traffic,
       traffic in cycle R, a reset during a clear
   * - ``test=mbist``
     - traffic during the test, ``mbist_done`` within 2,600 cycles, zero
       flags, the exit reset and functional traffic after it
   * - ``test=aging``
     - full sweeps lowering every useful counter by one, training writes in
       the sweep's take and write cycles
   * - ``test=testmode``
     - the reset pin held off in test mode, T0 reads returning the bypass
       data of their address, then two rounds of shift with traffic and
       capture, with both clocks stopped while ``scan_en`` and
       ``test_mode`` change. In shift the outputs change only at rising
       edges of ``test_clk``, in capture T0 reads return the bypass data of
       their address, and a reset brings the block back in step with the
       model.
   * - ``test=random``, seeds 1 and 2
     - mixed traffic of every kind, with a reset in seed 2

The bench, coverage and mutant checks of ``signoff`` run in CI. The runs
reach every RTL line and every branch, the test clock side of the clock mux
through the shift of ``test=testmode``.

Known gaps
==========

* The RTL has no scan chains, so in the shift of ``test=testmode`` its
  registers run on ``test_clk`` as in capture, and ``scan_out`` is not
  compared. On the final netlist the shift loads scan data, so until the
  reset that ends the run only checks that hold for any register contents
  are made. The scan shift simulation on the netlist
  (scripts/scan_shift_sim.py) covers the chains.
* The macro model has no faults, so the MBIST compare and fail flags are
  only seen on good memories in the bench. scripts/mbist_sim.py runs the
  netlist with a stuck bit in one macro.
* Mutant 8 of the default draw survives. It holds the test enable of the
  bypass clock gate of bank 0 of T3 at zero, which leaves that bypass
  register unloaded in shift cycles in which the bank is idle. Every reader
  of the register (the tag compare, the sweep's take state and the MBIST
  compare) follows an access that loads it with or without the mutant, so
  no output and no macro pin differs, and only a scan chain of a netlist
  can show it.
* Mutant 102, a chip enable of the aging sweep of bank 1 of T2 stuck at
  one, adds reads in idle cycles whose data nothing uses. The macro access
  check catches it in every run, first in ``test=smoke`` in the mutant
  check of ``signoff``.

Release 1.1
===========

Release 1.1 adds the configuration register TABLE_OFF (interface
description, section Table disable). The model and testbench of release 1.1
are the patches eco/model.patch and eco/tb.patch, which make applies with
the RTL patch to copies of model/, tb/ and rtl/. The files of release 1.0
stay as they are.

Model
-----

The model takes TABLE_OFF in training stage 1 like the other configuration
registers, with lane 1 standing over lane 0, and every step uses the value
in force, which for a packet presented in cycle t is the new one from cycle
t+2. The value masks the bank requests of lookup stage 2, the training
filter and allocation choice of stage 1, the write requests of stage 2 and
the aging sweeps. The allocation choice is kept with the queued message,
and the queue pairs messages on their banks before the write mask. While a
table is off, each of its banks holds its lane priority at the reset value,
so lane 0 wins the first conflict after the table is turned on again.

A violation without a provider that reaches stage 1 while T0 is off is
queued with T0 as its provider, together with the zero T0 index and T0 word
of its record. It passes the filter and allocates like any violation, and
its T0 write request is formed like a base update and dropped while T0 is
off. Two such violations that are the oldest in the queue therefore share
bank 0 of T0, so only one leaves in a cycle, and one that leaves the queue
after T0 is on again writes T0 entry 0 and clears entry 512.

The sweeps of a table are held stopped, with their pointers at zero, at the
end of every cycle in which the table is off, and the table's banks take no
sweep access in such a cycle. A sweep start also sees the value in force.
For a packet that turns a table off, a sweep access in cycle t+1 is still
made and none follows, and a start in t+1 makes no access. For a packet
that turns a table on again, a start in cycle t+1 leaves its sweeps stopped,
and a start in t+2 or later starts them at word 0.

The model counts the training queue's free entries at the start of the
cycle with the entry of the oldest message free, since that message always
leaves in stage 2, so the queue holds twelve messages as the specification
requires (section Filter). Release 1.0's own model and RTL keep the count
before the departures.

The model of release 1.0 started the sweeps when AGING was lowered below
the violation count, in a cycle in which no violation entered. The
specification starts them only in a cycle in which a violation enters. The
bench of release 1.0 never lowered AGING in traffic, so this did not show.
The model of release 1.1 follows the specification.

Bench
-----

Two checks in every run follow TABLE_OFF without the model. The bench keeps
the value that the packets of each cycle leave in the register, with lane 1
last, zero in reset and no change during MBIST. A prediction must not read
a table that was off for its lookup, and with every table off it must be a
plain miss (``hit`` low, provider and alternate 7, every record field but
the epoch zero). No macro of a table that has been off for two cycles may
be enabled, except by the clear. The per-cycle comparison of outputs and
macro pins with the model runs as before.

The random configuration packets of ``test=reset``, ``test=mbist``,
``test=tableoff`` and ``test=random`` now include TABLE_OFF, mostly with one
or two tables off and with the unused data bits at random. The workload
sends none and draws the same random numbers as before, so its traffic and
figures are those of release 1.0.

.. list-table:: Bench runs added or changed in release 1.1
   :header-rows: 1

   * - Run
     - Traffic and explicit checks
   * - ``test=tableoff``
     - the cases in the table below, then each table off alone and every
       table off in mid-traffic, random TABLE_OFF and CLEAR packets in
       traffic, and 240 cycles of two lookups a cycle, each answered four
       cycles later, while TABLE_OFF changes every 20 cycles
   * - ``test=random``, seed 2
     - the eight phases of release 1.0 and eight more with TABLE_OFF
       packets, records without a provider returned with training and
       AGING lowered to between 2 and 4, with resets after phases 5 and 11

The sweep cases run at AGING 0 with a violation in cycle s, so the sweeps
start in cycle s+1. The violation's record names T0 alone, so it writes
no tagged table. Word 0 of bank 7 (T3, index 1) holds a valid entry with useful
counter 3, and the words behind it are empty. A full sweep of the bank
therefore reads word 0 in cycle s+2, writes it in s+4 and reads the next
words in s+5, s+7 and every second cycle after. The bench records each
access to the bank from cycle s to s+11 through the macro model and
compares it with this sequence, cut after cycle t+1 when T3 is turned off
in cycle t.

.. list-table:: Directed cases of test=tableoff
   :header-rows: 1

   * - Case
     - Outcome checked
   * - lane conflicts in both banks of every table after reset, with
       alternate tables off, after they are on again, and after every
       table was off for one cycle (E15)
     - neither lane reads a table that is off, lane 0 wins the first
       conflict in each bank of a table turned on again, and the loser of
       the previous conflict wins in the other banks
   * - T0 off from empty tables, violations without a provider (E13)
     - the first allocates in T1 and makes no T0 write, the second lowers
       T1 and allocates in T2
   * - two such violations in one cycle, with T0 off (E13, E17)
     - they share bank 0 of T0, so T1 is written in cycles s+3 and s+4, and
       T0 is not written. T0 is empty when it is turned on again.
   * - T0 turned on in cycle s-1, s, s+1 or s+2 around such a violation in
       cycle s
     - only for a packet in cycle s, when the message leaves the queue in
       s+2 with T0 on, does T0 word 0 change: entry 0 takes the distance at
       confidence 1 and entry 512 is cleared. For s-1 the message is
       dropped in stage 1. For the other three it allocates in T1, and for
       s+1 and s+2 its T0 write is dropped.
   * - two such violations in one cycle, with T0 turned on in cycle s+1
     - the older leaves the queue while T0 is off, and the younger writes T0
       once, in cycle s+4, with its distance in entry 0 and entry 512
       cleared
   * - T0 turned on together with a CLEAR on the other lane while such
       violations are queued (E13)
     - after the clear T0 word 0 is zero and T0 is read again
   * - a confirmation and a commit without a store, with records without a
       provider, while T0 is off
     - both are dropped, and the entry stays without a provider
   * - a violation without a provider at AGING 0, while T0 is off
     - it starts the sweeps of the tagged banks
   * - T4 turned off while its sweep waits to read past word 0, then on
     - no access to T4 while it is off or in the 40 cycles after it is on,
       and the next sweep start reads word 0 of bank 8 in cycle s+2
   * - T3 turned off in each cycle from s-2 to s+6, around the sweep read
       and the sweep write of word 0 of bank 7
     - For a packet in cycle s or earlier the bank sees no access. For a
       later one it sees the accesses of the full sweep up to cycle t+1 and
       none after, so word 0 is written only for a packet in s+3 or later.
       No access follows in the 20 cycles after T3 is on again, and the
       next start reads word 0 first and lowers its useful counter.
   * - T3 off for the single cycle s+2 to s+7 of a sweep
     - the accesses of the full sweep up to the cycle before and none from
       that cycle on, no access in the 20 cycles after T3 is on again, and
       the next start sweeps from word 0
   * - T3 turned on in each cycle from s-2 to s+2 (E14)
     - The full sweep for a packet in cycle s-1 or earlier, for which the
       start in cycle s+1 falls in t+2 or later. For a packet in cycle s the
       start falls in t+1, while T3 is still off, so the bank sees no
       access in the sweep's cycles or in the 20 cycles after, and the same
       holds for the later packets.
   * - T0 turned on in each cycle from two before to one after a violation
       without a provider
     - the entry is allocated when T0 was off in the violation's stage 1
   * - T2, the allocation target, turned off in each cycle from three before
       to three after a violation (E4)
     - the entry goes to T3 when the choice saw T2 off, nowhere when only the
       write request did, and to T2 otherwise
   * - T1, the provider, turned off in the same cycles
     - the provider write is dropped when its request saw T1 off, and the
       allocation in T2 is made in every case
   * - a table turned off and on in each cycle from three before to three
       after a lookup on both lanes
     - the read mask follows the value in the lookup's stage 2
   * - T2 turned off with eight violations queued for it (E3)
     - the queued ones allocate nowhere else, a later one goes to T3, and T2
       keeps the last entry written before the change
   * - two queued messages on one bank of a table that is off, two more
       behind them
     - the younger waits a cycle, so the fourth message writes in cycle s+5
   * - T2 turned on again without a clear, with a CLEAR on the other lane,
       and after a CLEAR while it was off
     - it holds its entry unchanged in the first case and is empty in the
       others, and a packet during the clear applies
   * - TABLE_OFF on both lanes in one cycle, with unused data bits set
     - lane 1's value stands for the whole register
   * - a reset with tables off, and a packet in cycle R
     - every table is on after the reset, and the packet of cycle R is in
       force after the clear

The twelve runs of release 1.1 are those of release 1.0 with the two random
seeds merged into one run of twice the length, which makes room for
``test=tableoff``:

.. code-block:: text

   +test=smoke       +test=workload   +test=conflicts  +test=history
   +test=training    +test=config     +test=reset      +test=mbist
   +test=aging       +test=testmode   +test=tableoff   +test=random +seed=2

Results
-------

The figures below come from ``make function-eco1 SIGNOFF_JOBS=4`` at commit
8309887, which runs the bench, coverage and mutant checks of ``signoff`` on
signoff/mdp_eco1.toml. make applies the patches of release 1.1 to copies of
rtl/, model/ and tb/, and the runs use Verilator 5.046 on the RTL only. The
twelve runs together simulate in less than 1 s.

.. list-table:: Bench, coverage and mutants on the RTL of release 1.1
   :header-rows: 1

   * - Check or run
     - Result
   * - the ten runs of release 1.0 that remain
     - pass, and the workload gives ``lookup_rate`` 2.000,
       ``lookup_latency`` 4 and no dropped messages, as in release 1.0
   * - ``test=tableoff``
     - pass, 6,720 cycles
   * - ``test=random``, seed 2
     - pass, 8,331 cycles
   * - ``test=random``, seeds 1, 3 and 5, outside the list
     - pass
   * - line and branch coverage
     - 100% of 358 lines and 100% of 202 branches
   * - mutants over all modules
     - 29 of 30 caught (96.7%), with one more proved equivalent and left
       out
   * - mutants in control logic
     - 20 of 20 caught

Three of the drawn mutants are in the table-off logic: the TABLE_OFF mask of
the write requests of bank 8, the TABLE_OFF mask of the chip enables of T5
and the write select of the register. All three are caught. The survivor is
mutant 8, the test enable of the bypass clock gate of bank 0 of T3 held at
zero, which also survives in release 1.0 (section Known gaps).

The previous form of the model and of the case of T3 turned on around a
sweep start let a start in cycle t+1 of a packet that turns a table on
start its sweeps, where the interface description leaves them stopped. On
the release 1.1 RTL, which made no access there, ``test=tableoff`` failed
at the packet in cycle s of that case.

The same bench, built at commit 8309887 on rtl/ of release 1.0, which
ignores address 3, was also run. The four runs that send TABLE_OFF packets
fail at the first macro access that differs from the model after a packet
that turns a table off, and the other eight pass. The bench reports a macro
access at the falling edge of the cycle after the one in which it is made.

.. list-table:: Bench on the RTL of release 1.0
   :header-rows: 1

   * - Run
     - First packet that turns a table off
     - Failure reported
   * - ``test=reset``
     - cycle 583, T1 and T4
     - cycle 751, bank 3 (T1) enabled while T1 is off
   * - ``test=mbist``
     - cycle 289, T3 and T4
     - cycle 292, bank 7 (T3) enabled in the first cycle in which T3 is
       off, where the model makes no access
   * - ``test=tableoff``
     - cycle 277, T0, T2, T4 and T6
     - cycle 284, bank 0 (T0) enabled while T0 is off
   * - ``test=random``, seed 2
     - cycle 2508, T1 and T4
     - cycle 2751, bank 3 (T1) enabled while T1 is off

Not covered
-----------

* A TABLE_OFF packet during MBIST is dropped, but no port can show it.
  MBIST owns every bank, and the reset that ends the test sets TABLE_OFF to
  zero, so a packet that was wrongly taken leaves no trace after the test.
  ``test=mbist`` sends such packets, and only the model and the bench drop
  them.
* The rule that every clock gate passes the clock while ``scan_en`` is high
  cannot be seen at the ports of the RTL, so the bench does not check it.
  Every reader of a bypass register (tag compare, sweep take state, MBIST
  compare) follows an access that loads it, so a gate that blocks the clock
  in an idle cycle changes no output. The outputs in shift are not
  specified, and the RTL has no chains. On the netlist a chain shifts only
  if every gate on its flops passes the clock, which the scan shift
  simulation shows.
* No netlist of release 1.1 was simulated for these results, which are on
  the RTL only. The bench runs on the ECO's netlists in the ``gatesim``
  check of the ECO's own sign-off, outside ``make function-eco1``.

Release 1.3
===========

The derivative with four tagged tables runs release 1.1's model and
testbench on its own RTL. Both import the package, so ``NUM_TAGGED`` = 4
sizes them, and t4/tb.patch changes only what the table count forces. Its
preamble gives each hunk's reason.

* The macro model's copy logs ten banks, since the bench checks the count
  against ``NUM_BANKS`` before every run.
* The TABLE_OFF cases build their masks ``NUM_TABLES`` bits wide, and every
  table that exists is turned off at least once.
* The aging test gives each load 8 - ``NUM_TAGGED`` further violations, so
  the 64th violation starts a sweep at either size.
* A record-layout check at four tagged tables joins those at six and five,
  with ``RECORD_W`` 162 and every field offset of the interface
  description (section Record).

.. list-table:: Derivative bench results (signoff/mdp_t4.toml, working build of commit 96ebcf3)
   :header-rows: 1

   * - Check
     - Result
   * - bench, 12 runs on the RTL
     - pass; lookup rate 2.0, latency 4 cycles, MBIST 2,561 cycles
   * - gatesim, synthesized and final netlists
     - pass, 24 of 24 items
   * - coverage
     - 100% of lines (358) and branches (202)
   * - mutants
     - 29 of 30 caught, 20 of 20 in control logic

The surviving mutant is mutant 8 of the default draw, the one that survives
for release 1.1 (section Not covered, the clock gates under ``scan_en``).
The hunks were also applied to release 1.1's sources in a scratch copy,
where the table-off and aging runs gave the same counts as the locked
bench, so the patch weakens neither at six tables.
