==========================
Release 1.1 ECO: TABLE_OFF
==========================

Release 1.1 is the routed database of release 1.0 (build/finish/final.odb)
with configuration register TABLE_OFF added as a functional ECO. The RTL,
model and testbench changes are the patches in eco/, which make applies to
a copy under build/eco1/src. The stages are ``make eco1-src``,
``eco1-synth``, ``eco1-patch``, ``eco1-proof``, ``eco1``, ``eco1-timing``
and ``eco1-finish``.

This record covers the directed patch and its third routing method, the
router's incremental mode. The first form copied the whole resynthesized
cone of every endpoint that TABLE_OFF reaches and routed every net near a
new cell again (section First form); its patcher is removed. The second
form routed the directed patch with every untouched net held as special
wires (section Second form: held wires).

The patch
=========

The RTL patch places each mask at a pin that the release 1.0 netlist
already has, so that the netlist can take it with one or two gates.
flow/eco1_patch.tcl finds each pin by query on the release 1.0 database,
by register and macro names, and inserts the gates.

.. list-table:: Where the masks sit
   :header-rows: 1

   * - Step
     - Pin of release 1.0
     - Gates
   * - TABLE_OFF register
     - seven new scan flops, with the address-3 decode of the packet in
       stage 1 from the port registers
     - 7 flops, 36 gates
   * - write requests
     - the clear input of each write-valid register's D gate, which the
       script finds as the input that all fourteen share
     - one AND2 a table
   * - aging sweep
     - the same clear term at the gates of the table's sweep pointers and
       states; the one-hot sweep state takes its stopped state at its D
       pins, since the clear does not reach every state bit at its outer
       gate
     - one gate a state bit
   * - lookups
     - the reset input of the lane_read and lane-priority registers' D
       gates; the D pin itself for the two lane_read registers whose reset
       enters inside their cone (T1 and T6, lane 1)
     - one AND2 a table, two at D pins
   * - chip enables
     - the wrapper's enable of each bank, which feeds the macro's ``ce_in``
       and the bypass register's clock gate
     - one OA21 and one inverter a bank
   * - allocation and T0 off
     - the D pins of the training port registers of the six table-read
       bits and the three provider bits of each lane
     - one OA21 or OA31 a bit

A pin of a term is moved to the table's gate only when every register that
the pin's gate reaches within eight levels belongs to that table's group;
the script prints what it moved::

    eco1: reset term _08188_, clear term _15906_, mbist_en net456
    eco1: T1 off joins 17 pins of the clear and 3 pins of the reset
    eco1: T1 off masks g_table\[1\].u_table.lane_read\[1\]$_SDFF_PP0_ at its D pin
    eco1: 174 cells added, 7 of them registers
    eco1: 1 buffers of the start left without loads and removed
    eco1: repair added 20 buffers and resized 0 start cells within their footprint
    eco1: 194 cells added, 1 removed, 352 nets touched

The patch's gates take the two terms through buffers of their own, and the
TABLE_OFF register with its next-state logic sits beside the port registers
that carry the packet. The other gates sit beside the pin that they feed.
Only the patch's own nets are repaired before routing (repair_design at the
release 1.0 flow's margins, slew 30% and capacitance 10%, then setup, then
hold at 2 ps), and only to masters of the same footprint.

The placed patch is proved before routing: ``make eco1-proof`` runs
``signoff run signoff/mdp_eco1.toml --only equiv,rtl -D
layout=patch/patched``::

    PASS  equiv        6 of 6 items passed, 20 s
    PASS  rtl          6 of 6 items passed, 26 s

The first proof failed at 13 registers (rtl) and 1,077 (equiv). The lane_read
registers of T1 and T6, lane 1, take their reset inside their cone, and the
sweep states of eleven banks depended on the clear term in more than its
reset role, so the script now masks those at their D pins. The provider bits
of the port registers synthesized as registers with a synchronous reset, so
they had other names than in release 1.0. The RTL now writes that mask as
an AND, and every register keeps its release 1.0 name.

Routing in the router's incremental mode
========================================

flow/eco1_route.py routes the patch with every net a regular net under the
full rules. The nets of release 1.0 keep their ROUTED wires and guides as
release 1.0 left them. The patch's own nets (352, whose wires
flow/eco1_patch.tcl destroyed) start without a wire, and so do the nets with
an M1 or M2 shape over a pin of a new cell (361, one of them after
DRT-1231, below). One ``detailed_route`` at the release 1.0 settings
(``-drc_report_iter_step 5 -verbose 1``) at 12 threads then routes them.
The stage writes route/routed.odb itself, and fails on a router violation
left, a net without a wire, or a crash; flow/eco1_count.py then counts what
changed against release 1.0 (section Results).

A net that keeps its wire counts as initially routed. The installed router's
strategy asks for rip-up mode ALL in iterations 0 to 2, which it turns into
INCR because nets are initially routed, so those iterations route only the
nets without a wire; iteration 3 rips up the nets at a marker (DRC), and the
later ones work on the tiles with markers. The log names each iteration's
kind; the rip-up mode of each follows from the strategy table of the
router's source, which the log does not print. No iteration reached the
next ALL step of that table (iteration 17), which only a FIXED net turns
into INCR::

    iteration 0 (optimization, INCR)    3,593 violations
    iteration 1 (optimization, INCR)      400
    iteration 2 (optimization, INCR)      332
    iteration 3 (optimization, DRC)        10
    iteration 4 (guides tiles)              5
    iteration 5 (stubborn tiles)            0

These figures are those of the run without FIXED wires (below); the earlier
stop of "routed as in release 1.0" after two iterations, at 2,786 and 407
violations, was an ordinary point of the same convergence.

DRT-1231
--------

The first run stopped in iteration 2 with DRT-1231 on
``u_train.even_entry[68]$_DFF_P_/D``, a pin of an untouched net
(``u_train.slot_data[68]``) 0.81 um beside a new gate. The router raises
DRT-1231 when none of a pin's access points lies inside the routing window
that reads the pin. By the gcell grid (0.57 um) and the strategy table's
windows for iteration 2 (7 gcells, offset -5), this pin's preferred access
point lies 27 nm to the right of a window edge, so the window on the left
reads the pin without holding its access point. Our reading, not traced
further in the router's source: in release 1.0 that window had no marker in
iteration 2 and was skipped, and here the new gate puts markers in it.
The stored preferred access point of the pin was present and unchanged
(``pin_access`` in a scratch session left it and the instance's pin-access
index as they were), so clearing stored access points would not have
helped, and none were cleared. The stage now starts such a net without a
wire and routes again from the placed patch in a new process;
flow/eco1_access_pins.txt lists the pins found so, and the stage prints any
new one. The second attempt routed clean.

The segmentation fault in ``dbITerm::setAccessPoint`` that the held-wire
form met did not come up: with no net special, the router wrote back the
access points of every pin without a fault.

Clock nets
----------

The first clean run changed the wires of 863 nets against release 1.0: the
patch's own 352, the 361 over new pins, and 162 others that the router
ripped up near markers in iterations 3 to 5. 87 of those 162 were clock
nets, the tree's root (``clk``, ``clk_regs``, ``clknet_0_clk``) among them,
although [frozen] keeps the clock tree. 44 of them changed within 5 um of
a new cell and the other 43 between 5 and 16 um from one (of the 75
signal nets, 52 and 23); the router's log does not name the markers that
led to each rip-up.

A second run set the wire type of every clock net that kept its wire to
FIXED (843 nets) before the route. It made the same six iterations with the
same violation counts, and changed the same 863 nets; the two databases
differ only in the stored wire type. The installed router does not take the
net's wire type as a reason to keep a wire, so the stage sets no class of
nets FIXED, and the clock nets stay free to move near markers. The 113
clock nets routed again (26 over pins of new cells, 87 near markers) are
counted in the figures below; the sign-off's clocks and frozen checks judge
the tree that results.

Timing
======

flow/eco1_timing.tcl extracts the routed ECO and makes threshold swaps only,
which keep every wire (SLVT on paths under 72 ps at SS, slower launch flops
for hold under 3 ps). The finish applies them, moves the clock leaf buffers
of the new flops to SLVT, and found no net over the slew limit.

.. list-table:: Routed setup at SS on the flow's constraints, by attempt
   :header-rows: 1

   * - Attempt
     - Before swaps
     - After swaps
     - Cause and fix
   * - mask gates placed at the mean of all their pins
     - -62.5 ps
     - +58.0 ps
     - a D-pin mask was pulled toward the TABLE_OFF bit's loads, and drove
       9 fF to its register; a mask now sits between the pin's old driver
       and the pin
   * - the patch on the start's terms
     - -38.7 ps
     - +74.4 ps (485 swaps, 6 pins over the slew limit)
     - the patch loaded the reset term's driver from 30 to 54 fF (306 ps of
       slew); the patch now takes both terms through buffers of its own
   * - TABLE_OFF register beside the port registers, two rounds in one
       process
     - +47.9 ps
     - +73.7 ps (34 swaps)
     - 19 nets of the second round left open (lvs); each round now runs in
       a process of its own
   * - held wires, four rounds (second form)
     - -4.9 ps
     - +74.6 ps (63 swaps)
     - the neighbours taken up in the later rounds were routed again with
       longer paths, which the swaps mend
   * - incremental route (third form)
     - -1.2 ps
     - +76.9 ps (58 swaps to SLVT, one flop to a slower flavour for hold)
     - the patch's gates on the terms load paths that release 1.0 left at
       +77.5 ps; the swaps mend them

Results
=======

The figures below are those of the release run (section Release run). The
working build at the same commit gave the same routed and final databases
byte for byte, and its sign-off the same figures.

The ECO stage counts (flow/eco1_count.py, route/changes.txt)::

    eco1: cells added: 194
    eco1: cells removed: 1
    eco1: nets routed again: 863 (the patch's own 352, release 1.0 nets 511: 349 over pins of new cells, 162 others)
    eco1: clock nets routed again: 113 (26 over pins of new cells, 87 others)
    eco1: signal wire: 253146 um against release 1.0's 247755 um (+2.18%)
    eco1: signal wire of the patch's own nets: 8124 um
    eco1: signal wire of the release 1.0 nets: 245022 um against 244987 um in release 1.0 (+34 um)

The signal wire grows by 5,391 um. The patch's own nets take 5,356 um of
it: they are 8,124 um long where the release 1.0 nets that they replace
took 2,768 um. They carry the two terms, through buffers of their own, and
the seven TABLE_OFF bits to gates beside the pins that they mask, which lie
all over the block. The nets of
release 1.0 grew by 34 um. The 2% goal allows 4,949 um, which the patch's
own fanout alone exceeds, so no route of this patch meets it. The
sign-off measures the wire a little differently (247,416 um for release
1.0, 2.528e5 um here) and counts 877 nets routed again.

.. list-table:: Release 1.0 and the three forms of the ECO
   :header-rows: 1

   * - Figure
     - Release 1.0
     - First form (release clone)
     - Held wires (working build, d98100d)
     - Incremental route (third form)
   * - verdict of the configuration
     - SIGNOFF PASS
     - SIGNOFF OPEN
     - SIGNOFF FAIL (routing, drc)
     - SIGNOFF OPEN (wire goal)
   * - setup at SS
     - +77.5 ps
     - +2.0 ps
     - +74.6 ps
     - +76.9 ps
   * - hold, worst corner and mode
     - +3.0 ps
     - +2.95 ps
     - +1.9 ps (FF, shift)
     - +2.8 ps (FF, func and shift)
   * - cells added, removed, resized
     - 
     - 3,587, 2,636, 121
     - 194, 1, 40
     - 194, 1, 36
   * - nets routed again (sign-off)
     - 
     - 19,815
     - 1,226
     - 877
   * - signal wire length (sign-off)
     - 247,416 um
     - 305,500 um (+23%)
     - 253,435 um (+2.4%)
     - 2.528e5 um (+2.2%)
   * - vias (router)
     - 353,415
     - 401,025
     - 365,532
     - 357,880
   * - cell area
     - 4,637.0 um2
     - 4,720.4 um2
     - 4,658.7 um2
     - 4,658.7 um2
   * - router markers, DRC markers
     - 0, 0
     - 0, 0
     - 568, 167
     - 0, 0
   * - static IR drop (sign-off, VDD)
     - 0.93%
     - 0.94%
     - 0.93%
     - 0.93%
   * - power (workload)
     - 51.95 mW
     - 52.01 mW
     - 52.02 mW
     - 52.02 mW

The goals read: cells added 194 (at most 300), removed 1 (at most 20),
nets routed again 877 (at most 1,500), setup +76.9 ps (at least +67.5),
hold +2.8 ps (at least 0), all met, and signal wire 2.528e5 um against at
most 252,365 um, missed by 0.2 points.

Release run
===========

``make signoff THREADS=4 ROUTE_THREADS=8 ECO1_ROUTE_THREADS=12
SIGNOFF_FLAGS=--record`` ran in a clean clone of commit e9e2867, with an
empty build folder and an empty HOME, in 2 h 21 min, and exited 0. It
rebuilt release 1.0's final database byte for byte equal to the working
build's, then the ECO, whose route took one attempt with the pin of
flow/eco1_access_pins.txt and gave a routed and a final database byte for
byte equal to the working build's. It wrote the views of the ECO's final
database before the sign-off ran::

    check-eco1-frozen: the committed exceptions are the ECO's
    check_lef: build/views/mdp.lef matches build/eco1/finish/final.odb
    SIGNOFF PASS mdp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN mdp_eco1 (not signed off): 28 passed; open: goals; not applicable: lock, antenna, levels, faults, record

lock was not applicable in the clone, whose folder has no copy of the
locked limits beside it, and record wrote runs/signoff.csv. Every own
script passed on both layouts:

.. list-table:: Own scripts in the release run
   :header-rows: 1

   * - Script
     - Release 1.0 layout
     - Release 1.1 layout
   * - scan shift (scripts/scan_shift_sim.py)
     - 8 chains of 730 or 731 flops
     - 8 chains of 731 or 732 flops
   * - MBIST (scripts/mbist_sim.py)
     - 2,561 cycles, each macro's stuck bit flags its own
     - the same
   * - four-state (scripts/fourstate_sim.py)
     - no unknown control output (763 shifts)
     - no unknown control output (764 shifts)
   * - threshold share (scripts/vt_share.py)
     - SLVT 12.1% of 31,861
     - SLVT 12.2% of 32,054
   * - floorplan (scripts/check_floorplan.tcl)
     - clean
     - clean
   * - IR map at 1.25 times the workload (flow/ir_map.py)
     - 0.92% VDD, 0.90% VSS
     - 0.92% VDD, 0.90% VSS
   * - clock-pin slew at SS (``make clock-reports``)
     - 35.1 ps
     - 53.1 ps, at the clock pin of T4's TABLE_OFF flop

``signoff run signoff/mdp_eco1.toml --release`` then ran on that build,
from a checkout of commit 4a341b8 (e9e2867 with the new runs/signoff.csv)
beside the locked limits, in 7 min 9 s. It ended SIGNOFF FAIL with 30
checks passed, lock and record among them, and goals failed on the signal
wire alone, since a release run accepts no open item::

    FAIL  goals        8 of 9 items passed, 0 s
            fail wire_length_um: 2.528e+05 (at most 2.5236e+05) [open: ...]
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL mdp_eco1 (not signed off): 30 passed; failed: goals; not applicable: antenna, levels, faults

Release 1.1 is therefore not signed off. The best routed database is this
one, and the wire goal stays in signoff/pending with its cause.

Second form: held wires
=======================

The second form of the route (commit d98100d) held every net that kept its
wires as special wires: it copied the net's shapes to special wires, kept its
guides aside, routed the nets without wires, and gave the held nets their own
wires back. The router does not apply corner spacing and end-of-line rules
against a special wire, so the sign-off's routing check found 568 markers
and its DRC 167 (M2.S.6, M3.S.6, M4.S.2, M5.S.2) between routed and held
wires. Between rounds the stage ran the router's own checker
(``drt::check_drc`` on tiles of 40 um) in the process that had routed, and
took up the nets at each marker; it found 39, 47, 17 and 6 markers in its
four rounds. The router keeps its own copy of the design from one call to
the next, and in that process the held nets were still special.

The same checker in a fresh process (flow/drt_check_tiles.tcl, markers on
the overlap of two tiles counted once) shows what the in-process check
missed. On that form's final routed database it finds 903 markers, where the
in-process check of the same round had found 6 and the sign-off's routing
check 568. On release 1.0's final database, which the sign-off's routing
check passes, it finds 361, so the checker's own count holds markers that
the sign-off does not judge; 569 of the 903 are not among release 1.0's
(472 corner spacing, 75 end-of-line keep-out, 22 end-of-line spacing),
which matches the sign-off's 568::

    drt_check_tiles: 505 Corner Spacing
    drt_check_tiles: 289 Lef58EolKeepOut
    drt_check_tiles: 53 Metal Spacing
    drt_check_tiles: 50 Lef58SpacingEndOfLine
    drt_check_tiles: 6 Min Width
    drt_check_tiles: 903 markers in .../held/round_4.odb

The held wires were the cause, so the third form routes every net as a
regular net. On its routed database the same checker finds 380 markers, 22
of them not among release 1.0's (14 end-of-line keep-out, 2 each of corner
spacing, end-of-line spacing, metal spacing and minimum width), although
the router ended with none; the sign-off judges them (section Results). The faults
met on the way, which the third form no longer needs to mend: nets over
pins of new cells were routed again with the patch (kept in the third
form), the router's write-back of pin access stopped with a segmentation
fault in ``dbITerm::setAccessPoint`` on pins of held nets (mended by
clearing every stored access point), and a second route in one process did
not route nets taken up after the first.

First form
==========

The first form of the RTL change put the masks inside combinational cones
(the allocation candidates, the filter's trainable term, the sweep state's
reset term), which synthesis restructures. Its patch copied the whole new
cone of each of the 1,101 endpoints that TABLE_OFF reaches, 3,409 cells,
and was the only one of its patches that the proof found equal; smaller
ones matched nets by random signatures and were not. Its route took up the
nets of every cell within 2 um of a new cell, and its post-route repair
stopped on DRT-1231 at untouched scan-enable pins. It ended SIGNOFF OPEN
with setup at +2.0 ps against the goal of +67.5 ps.
