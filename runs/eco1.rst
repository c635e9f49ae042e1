==========================
Release 1.1 ECO: TABLE_OFF
==========================

Release 1.1 is the routed database of release 1.0 (build/finish/final.odb)
with configuration register TABLE_OFF added as a functional ECO. The RTL,
model and testbench changes are the patches in eco/, which make applies to
a copy under build/eco1/src. The stages are ``make eco1-src``,
``eco1-synth``, ``eco1-patch``, ``eco1-proof``, ``eco1``, ``eco1-timing``
and ``eco1-finish``.

This record covers the second form of the ECO. The first form copied the
whole resynthesized cone of every endpoint that TABLE_OFF reaches and
routed every net near a new cell again (section First form). It is
replaced, and its patcher (flow/eco_patch.py) is removed, since no stage
needs it any more.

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

Routing only what changed
=========================

The router rips up and detours the wires of nets beside the ones that it
routes. Routed as in release 1.0, the placed patch grew the signal wiring
from 247,416 um to 256,461 um in the first pass, with 2,786 violations
(407 after the second pass), and was stopped.

flow/eco1_route.py therefore holds every net that keeps its wires: it copies
the net's shapes to special wires, keeps its guides aside, and routes the
nets without wires. The held nets then get their own wires back. Three
faults came up on the way, each with its fix in the script:

- The router could not reach pins of new cells under held M2 wires and
  stopped at 19 shorts after eleven passes. Nets with an M1 or M2 shape
  over a pin of a new cell are now routed again with the patch.
- The router's write-back of pin access stopped with a segmentation fault
  in ``dbITerm::setAccessPoint`` on the pins that it did not route. The
  stored preferred access points are cleared before each route and
  computed again.
- The router does not apply corner spacing and end-of-line rules against
  a special wire, so the sign-off's routing and DRC checks found 280 and 78
  markers between routed and held wires on the first layout routed so. The
  script now runs the router's own checker (``drt::check_drc``, on tiles of
  40 um) after each round. A marker on a routed net has that net and every
  net with a shape within 0.5 um of it taken up for the next round, since
  an end-of-line marker names only the net whose line end it is. Markers of
  the start's own nets alone were there before the change and are left.
- A second route in the same process did not route the nets taken up after
  the first, since the router keeps its own copy of the design, and left 19
  nets open (found by the sign-off's lvs). Each round now runs in a process
  of its own, and a round fails on a net left without wires.

The rounds of the layout in section Results (the last round's log was
overwritten when the stage was started again after its last line, so the
figures are those that it printed while it ran)::

    eco1: 360 nets with wires over pins of the new cells routed again too
    eco1: round 1, 31839 nets held, 718 nets routed
    eco1: round 1, 39 checker markers, 39 on routed nets, 431 nets to take up
    eco1: round 2, 47 checker markers, 47 on routed nets, 318 nets to take up
    eco1: round 3, 17 checker markers, 17 on routed nets, 184 nets to take up
    eco1: round 4, 6 checker markers, 6 on routed nets, 91 nets to take up
    eco1: round 4, 1280 nets routed again so far

The rounds did not reach zero within four, so six markers remain for the
sign-off to judge (section Results). The stage stopped after the fourth
round with an error, as the script then did, and its round-4 database was
taken as routed.odb by hand; the script now writes the last round's
database itself and leaves the markers to the sign-off.

No DRT-1231 came up: with every untouched net held, the router computes
pin access for the pins that it routes and leaves the others as they are.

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
   * - this layout, four rounds
     - -4.9 ps
     - +74.6 ps (63 swaps)
     - the neighbours taken up in the later rounds were routed again with
       longer paths, which the swaps mend

Results
=======

``signoff run signoff/mdp_eco1.toml`` on this layout in the working build
(commit d98100d, release 1.0 database of the first form's release clone)
ended SIGNOFF FAIL: 26 checks passed, routing, drc, rebuilt and record
failed, and one goal is open. rebuilt failed because the views of this
layout were written after the run started; they are the committed ones
now. record compares with the first form's figures in runs/signoff.csv.

.. list-table:: Release 1.0, the first form and this ECO
   :header-rows: 1

   * - Figure
     - Release 1.0
     - First form (release clone)
     - This ECO (working build)
   * - verdict of the configuration
     - SIGNOFF PASS
     - SIGNOFF OPEN
     - SIGNOFF FAIL (routing, drc)
   * - setup at SS
     - +77.5 ps
     - +2.0 ps
     - +74.6 ps
   * - hold, worst corner and mode
     - +3.0 ps
     - +2.95 ps
     - +1.9 ps (FF, shift)
   * - cells added, removed, resized
     - 
     - 3,587, 2,636, 121
     - 194, 1, 40
   * - nets routed again
     - 
     - 19,815
     - 1,226
   * - signal wire length
     - 247,416 um
     - 305,500 um (+23%)
     - 253,435 um (+2.4%)
   * - vias
     - 353,415
     - 401,025
     - 365,532
   * - placed cells, cell area
     - 31,847, 4,637.0 um2
     - 32,798, 4,720.4 um2
     - 32,040, 4,658.7 um2
   * - router markers, DRC markers
     - 0, 0
     - 0, 0
     - 568, 167
   * - static IR drop (sign-off)
     - 0.93%
     - 0.94%
     - 0.93%
   * - power (workload)
     - 51.95 mW
     - 52.01 mW
     - 52.02 mW

The ECO's goals in signoff/mdp_eco1.toml read: cells added 194 (at most
300), removed 1 (at most 20), nets routed again 1,226 (at most 1,500), setup
+74.6 ps (at least +67.5), hold +1.9 ps (at least 0), all met; signal wire
253,435 um against at most 252,365 um, missed by 0.4 points.
equiv, rtl, frozen, lvs, slack, electrical, clocks, bench, gatesim,
coverage and mutants passed.

Not run on this layout: the project's own scripts (scan shift, MBIST,
four-state, threshold share, floorplan, IR map), ``make clock-reports``, and
``signoff run signoff/mdp.toml``; the release 1.0 figures above are those
of the first form's release clone.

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
