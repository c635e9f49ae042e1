=================
Integration notes
=================

The block ``mdp`` is delivered to the core as a hard macro with its own
power grid from the cell rails up to M9. The hand-off views are the routed
GDS, the abstract, the timing models, the netlist, the parasitics and plain
constraints for every sign-off mode at each corner, all written by ``make
views`` from the final database. What is seen at the ports and registers is specified in the
interface description (Interface of ``mdp``), which these notes do not
repeat. They state what the core and the chip must provide, and what the
views rest on.

Figures that come from a run of the flow name the run. The hand-off views
in views/ are those of release 1.1. ``make views`` wrote them from the
ECO's final database (``build/eco1/finish/final.odb``) and ``make
check-views`` read them against it, in the release 1.1 views build. That
build is now ``make signoff`` on the working build of commit cc567d4, which
made the layouts of the training queue's repair (runs/queue.rst), and its
views are the committed ones. The label release run means the release run of
release 1.0 (run record make signoff from a clone). In that run ``make
signoff`` built the layout in a clone of the repository from an empty build
folder at commit 4b624c8, then ran the hold ECO and every stage after it
again at commit 43a1145. Its final database, views and sign-off are those
of the second pass.

Outline
=======

The outline is frozen with the RTL, as the specification derives it
(section Floorplan).

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 184.464 x 95.040 um, origin at the lower-left corner
   * - core
     - 180.144 x 90.720 um, from (2.160, 2.160) um
   * - site
     - ``asap7sc7p5t`` (0.054 x 0.270 um), with the die exactly 3,416 sites
       wide and 352 rows high
   * - signal routing
     - M2 to M7, the clock tree on M4 to M7
   * - pins
     - M4 on the west edge, M5 on the north and south edges, supply on M9
   * - power grid
     - rails on M1 and M2, straps on M5 to M9
   * - obstructions in the abstract
     - M1 to M9, each over the whole die

Since every layer is obstructed over the whole die, the core routes nothing
across the block and reaches the signal pins from outside its edges. The
fourteen macros stand in one row from y = 25.920 to 67.920 um, bank 0 of
each table mirrored so that both banks face the table's channel.

.. list-table:: Macros (bank b of table Tj is flagged by ``mbist_fail`` bit 2j+b)
   :header-rows: 1

   * - Macro
     - Instance
     - Orientation
     - x (um)
     - ``mbist_fail`` bit
   * - T0 bank 0
     - ``g_table[0].u_table.u_bank0.u_ram``
     - MY
     - 10.832 to 19.192
     - 0
   * - T0 bank 1
     - ``g_table[0].u_table.u_bank1.u_ram``
     - R0
     - 26.968 to 35.328
     - 1
   * - T1 bank 0
     - ``g_table[1].u_table.u_bank0.u_ram``
     - MY
     - 35.328 to 43.688
     - 2
   * - T1 bank 1
     - ``g_table[1].u_table.u_bank1.u_ram``
     - R0
     - 51.464 to 59.824
     - 3
   * - T2 bank 0
     - ``g_table[2].u_table.u_bank0.u_ram``
     - MY
     - 59.824 to 68.184
     - 4
   * - T2 bank 1
     - ``g_table[2].u_table.u_bank1.u_ram``
     - R0
     - 75.960 to 84.320
     - 5
   * - T3 bank 0
     - ``g_table[3].u_table.u_bank0.u_ram``
     - MY
     - 84.320 to 92.680
     - 6
   * - T3 bank 1
     - ``g_table[3].u_table.u_bank1.u_ram``
     - R0
     - 100.456 to 108.816
     - 7
   * - T4 bank 0
     - ``g_table[4].u_table.u_bank0.u_ram``
     - MY
     - 108.816 to 117.176
     - 8
   * - T4 bank 1
     - ``g_table[4].u_table.u_bank1.u_ram``
     - R0
     - 124.952 to 133.312
     - 9
   * - T5 bank 0
     - ``g_table[5].u_table.u_bank0.u_ram``
     - MY
     - 133.312 to 141.672
     - 10
   * - T5 bank 1
     - ``g_table[5].u_table.u_bank1.u_ram``
     - R0
     - 149.448 to 157.808
     - 11
   * - T6 bank 0
     - ``g_table[6].u_table.u_bank0.u_ram``
     - MY
     - 157.808 to 166.168
     - 12
   * - T6 bank 1
     - ``g_table[6].u_table.u_bank1.u_ram``
     - R0
     - 173.944 to 182.304
     - 13

Pins
====

Every signal pin lies on the edge that the specification assigns (section
Floorplan). Lookups, history and predictions leave on the north edge,
training and configuration on the south edge, and clocks, reset and test on
the west edge. The east edge has no pins. Each pin is a 0.024 x 0.084 um
shape that touches the edge. The pin table (Pin table) lists every bus and
pin with its direction, edge, layer, position and pitch, and ``make
pin-table`` writes it again from the abstract. The bits of a bus are placed
over the logic that they serve, so they are not in order along the edge and
the buses interleave. The core must take each bit's position from the
abstract.

The port budgets, the driving cell and the load at every port are those of
the interface description (section Timing at the ports). The input pins
present 4.7 to 7.2 fF and ``core_clk`` 26.2 fF, as the SS model gives them
(release 1.1 views build of the queue repair). Bits 175 to 173 of ``trn0_record`` and
``trn1_record`` are not read and have no load. The budgets of the 1 GHz
grade are given in section Speed grade of 1 GHz.

Each signal pin of the abstract carries ``ANTENNAGATEAREA`` and
``ANTENNADIFFAREA`` in um2, with six decimals and no ``LAYER``. They are the
sums of the gate and diffusion areas of every cell pin on the pin's net
inside the block. The kit's LEFs carry no antenna data, so ``make views``
derives the area of each cell pin from the kit's cell layouts. A pin's gate
area is the drawn gate over active area of the gates that it reaches through
M1, V0 and LIG, with the gate cut separating gates on one poly line. Its
diffusion area is the active area between gates that it reaches through
LISD. A pin of a macro on a port's net would add nothing, since the SRAM has
neither antenna data nor a layout in the kit, and the abstract names every
such pin in a comment in the ``PIN`` block. No port's net reaches a macro
pin. The abstract gives no metal area of the block's own wiring
(``ANTENNAPARTIALMETALAREA``), so a check at the core sees only the core's
wiring over these gates.

The figures below are those of the committed abstract, which
``flow/views_abstract.tcl`` wrote from the ECO's final database in the
release 1.1 views build. There ``make check-views`` found the figures of
all 1,005 signal pins within 0.000001 um2 of their nets' cell pins. They
equal those of the release 1.0 layout, since the patch taps the test inputs
only behind their input buffers.

.. list-table:: Antenna figures (release 1.1 views build of the queue repair)
   :header-rows: 1

   * - Pins
     - Cell pins on the net
     - ANTENNAGATEAREA (um2)
     - ANTENNADIFFAREA (um2)
   * - 539 inputs, ``core_clk`` and ``test_clk`` among them
     - one buffer or AO22 input
     - 0.002160
     - 0
   * - ``scan_en``
     - ``BUFx16f``
     - 0.012960
     - 0
   * - ``mbist_en``
     - ``BUFx16f``
     - 0.012960
     - 0
   * - ``test_mode``
     - ``BUFx6f``
     - 0.006480
     - 0
   * - bits 175 to 173 of ``trn0_record`` and ``trn1_record``
     - none
     - 0
     - 0
   * - 457 outputs
     - ``BUFx2`` output
     - 0
     - 0.005508

Power
=====

Bumps
-----

Supply enters the block only from package bumps on the 50 um array, with
VDD and VSS alternating in a checkerboard. The grid was designed for four
columns and two rows of bumps, centred on the die.

.. list-table:: Bumps over the block, centres from the block's origin
   :header-rows: 1

   * - Row
     - x = 17.232 um
     - x = 67.232 um
     - x = 117.232 um
     - x = 167.232 um
   * - y = 72.520 um
     - VSS
     - VDD
     - VSS
     - VDD
   * - y = 22.520 um
     - VDD
     - VSS
     - VDD
     - VSS

The package's array must therefore have a site at (17.232 + 50i, 22.520 +
50j) um in the block's coordinates, which places the block's origin at
(32.768, 27.480) um from an array site, modulo 50 um in each axis. The site
at (17.232, 22.520) um carries VDD. Rotated by 180 degrees, the block keeps
both the sites and the nets. Mirrored in X or in Y it keeps the sites but
swaps VDD and VSS at every bump, so the package's checkerboard must then
start with VSS.

Supply pins
-----------

The abstract has one VDD pin and one VSS pin on M9. Each is made of 16
shapes, the four 1.6 um straps of its net under each of its four bumps, cut
to the 16 um pad (positions in the Pin table). The rest of the grid lies
under the M9 obstruction. Each bump must land on these straps. The block
takes supply from nowhere else, and the abstract offers no other supply
connection. The grid was analysed with every rail fed at three points on
each strap under each of its bumps, at the bump's centre and 6 um to either
side, 48 points a rail.

Supply current
--------------

The peak workload is the testbench's workload run, with two lookups with
uncorrelated PCs and two training writes in every cycle and a restore every
16 cycles. Sign-off's power analysis at TT on that activity gives 51.95 mW,
of which 35.74 mW is in the macros (release run). The current
follows at the TT supply of 0.7 V. Every rail carries the whole current,
into VDD and out of VSS, and the mean per bump assumes four bumps a rail
that share it equally.

.. list-table:: Supply current per rail (release run)
   :header-rows: 1

   * - Case
     - Power (mW)
     - Current (mA)
     - Mean per bump (mA)
   * - peak workload
     - 51.95
     - 74.2
     - 18.6
   * - 1.25 times the peak
     - 64.93
     - 92.8
     - 23.2

Static drop
-----------

The specification's limit is 3% of the supply per rail at 1.25 times the
peak power, which is 2.4% at the peak power. The project's own IR map at
1.25 times the peak, with each macro at the specification's 1.8 mW scaled by
its access rate, reads 6.43 mV (0.92%) on VDD and 6.28 mV (0.90%) on VSS,
within its 3% limit. The macros then draw 29.29 mW of the map's 49.54 mW.
With the macros at their Liberty power instead, 44.68 mW of 64.93 mW, the
same map gives an upper bound of 7.48 mV (1.07%) on VDD and 6.75 mV (0.96%)
on VSS. Sign-off's analysis at the peak power reads 6.53 mV (0.93%) on VDD
and 5.65 mV (0.81%) on VSS, or 1.17% and 1.01% at 1.25 times the peak
(release run). Scaled in this way, sign-off's figures are within 0.7 mV of
the own map's upper bound on both rails. The drop at each macro below is
taken from the own map with the specification's macro power.

.. list-table:: Worst drop at each macro, own IR map at 1.25 times the peak (release run)
   :header-rows: 1

   * - Macro
     - VDD (mV)
     - VSS (mV)
   * - T0 bank 0
     - 2.40
     - 2.19
   * - T0 bank 1
     - 3.03
     - 2.90
   * - T1 bank 0
     - 3.27
     - 3.17
   * - T1 bank 1
     - 3.07
     - 3.04
   * - T2 bank 0
     - 2.84
     - 2.72
   * - T2 bank 1
     - 3.13
     - 2.72
   * - T3 bank 0
     - 3.43
     - 2.94
   * - T3 bank 1
     - 3.26
     - 2.70
   * - T4 bank 0
     - 2.90
     - 2.50
   * - T4 bank 1
     - 2.86
     - 2.74
   * - T5 bank 0
     - 2.95
     - 2.97
   * - T5 bank 1
     - 2.70
     - 2.85
   * - T6 bank 0
     - 2.33
     - 2.59
   * - T6 bank 1
     - 2.15
     - 2.31

Both analyses hold every source point at the ideal supply. The drop in the
package and the bumps is not in these figures and adds to them, so the
chip's share of the limit must cover it.

Power composition
-----------------

Release 1.2 takes 57.75 mW on the sign-off workload at 1 GHz (``make
signoff`` on the working build of commit cc567d4). About 39.5 mW of it is
in the fourteen macros, and
almost all of that is the clock energy of the SRAM's Liberty model, about
1.35 pJ on each edge of ``clk``, which the model charges whether ``ce_in``
is high or not. The logic takes about 18 mW. The macro figures rest on the
kit's SRAM model and are estimates.

The own IR map of release 1.0 puts 29.29 mW in the macros at 1.8 mW a macro
and 1.25 times the workload, which is a mean access rate of 93%. Gating
each macro's clock with its access would therefore save at most about
2.6 mW, and that saving rests on the SRAM model as well. No release gates
the macro clocks (design review, section Power recovery plan for the 1 GHz
grade).

Clocks
======

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Frequency
     - Used in
     - Source
   * - ``core_clk``
     - 900 MHz (1.111 ns)
     - functional operation, MBIST and scan capture
     - the core's clock controller
   * - ``test_clk``
     - 100 MHz (10 ns)
     - scan shift only
     - the tester, asynchronous to ``core_clk``

Both clocks enter a plain clock multiplexer (``mdp_clock_mux``), which
passes ``test_clk`` while ``test_mode`` and ``scan_en`` are both high and
``core_clk`` otherwise. Its output clocks every register and macro. The
multiplexer does not protect against glitches, so both clocks must be
stopped low whenever ``test_mode`` or ``scan_en`` changes. The core's clock
controller must therefore be able to stop ``core_clk`` low without a
shortened pulse and to start it again. It must also keep ``core_clk``
running while ``core_rst_n`` is asserted, since the reset is synchronous
inside the block.

The block's internal paths were signed off with 33 ps of setup and 8 ps of
hold uncertainty on both clocks, and the timing models contain no internal
path, so the jitter of each clock at its pin must stay within these
figures. The models carry the block's clock tree from the pin as its
shortest and longest paths. For a rising ``core_clk`` these are 274 and
344 ps at SS, 206 and 260 ps at TT and 168 and 212 ps at FF, without the
on-chip variation (release 1.1 views build of the queue repair).

Reset
=====

``core_rst_n`` is asynchronous at the pin and active low. It may change at
any time with respect to ``core_clk``, since two flip-flops synchronize it
and the path from the pin to the first of them is held within 500 ps. It
must be held low for the minimum length that the interface description
gives (section Reset, four rising edges of ``core_clk``), with the clock
running. The same section gives what the reset clears and the first cycle
R in which each port takes a request. While ``test_mode`` is high the
internal reset is held inactive.

The block can be reset alone, in the middle of traffic. No port takes a
request while the internal reset is high, and the table clear that follows
the reset drops violations and confirmations until cycle R+255, so the core
needs no handshake with the block around a reset beyond the conditions
below.

A reset also returns TABLE_OFF to zero, so every table is on again. From
release 1.1, software that keeps a table off writes TABLE_OFF again after
every reset, the one that ends MBIST included, in cycle R+254 at the
latest. The value is then in force before any lookup can read a table after
the clear and before any violation or confirmation is taken (interface
description, section Table disable).

Conditions on the core
======================

History window
  No more than 128 branches may be appended after a checkpoint is saved
  and before it is restored. The history buffer holds 256 outcomes, and a
  restore reloads only the head and the folds, so the outcomes behind the
  checkpoint's head must not have been overwritten when it is restored.

Records and clears
  The epoch in a record is one bit. A CLEAR may be issued only when no
  record from before the previous CLEAR is still held by the load queue.
  When the block is reset, the load queue must discard the records that it
  holds, since the epoch returns to zero.

Lookups across a reset
  Predictions due after the first cycle of the internal reset are lost, so
  a lookup presented in the three cycles before the internal reset rises
  gets none, and no lookup is taken until cycle R (interface description,
  section Reset). Rename must treat those loads as having no prediction and
  must never wait for one.

Training kinds
  A confirmation carries the distance to the store that produced the
  load's data. A load that committed without a producing store in flight
  is reported as kind 3, never as a confirmation.

Timing models
=============

.. list-table:: Timing models
   :header-rows: 1

   * - File
     - Mode
     - Clock
     - Corner
   * - ``mdp_func_ss.lib``
     - func
     - ``core_clk``
     - SS, 0.63 V, 100 C
   * - ``mdp_func_tt.lib``
     - func
     - ``core_clk``
     - TT, 0.70 V, 25 C
   * - ``mdp_func_ff.lib``
     - func
     - ``core_clk``
     - FF, 0.77 V, 0 C
   * - ``mdp_shift_ss.lib``, ``mdp_shift_tt.lib``, ``mdp_shift_ff.lib``
     - shift
     - ``test_clk``
     - SS, TT and FF as above

Each model was written by ``write_timing_model`` from the routed database
with its extracted parasitics and the mode's constraints, read without
their driving cells, so the core times its own drivers into the block. The
kit has one set of extraction rules, so the three corners carry the same
parasitics. MBIST mode has no model of its own. Its ports are timed at
``core_clk`` with the budgets of the func mode, and the func model carries
the arcs of ``mbist_done`` and ``mbist_fail``.

The SRAM has a typical view only, which the block's sign-off uses at every
corner with a derate of 10% either way. No port arc passes a macro, so the
view enters the models only as the load of the macros' clock pins on the
tree. The clock tree paths above rest partly on it and are estimates.

The models differ from the block's own timing in three ways, which the core
must allow for (the run record Hand-off views describes the comparison).

* ``write_timing_model`` sets the constraints' derates aside, so the
  models carry none of the 5% on-chip variation. Their setup and hold
  requirements at the inputs are smaller than the block's, which is
  optimistic.
* The models have only the late clock-to-output, which the timer also
  takes as the early one. The earliest output is therefore later than the
  block's, which hides part of a hold miss at the receiving registers.
* The models add the output driver's delay at a lumped load to an arrival
  found without the port's load, where the block sees the extracted net.
  The latest clock-to-output is later than the block's, which is
  pessimistic.

.. list-table:: Margins that the core must add with the func models (release 1.1 views build of the queue repair)
   :header-rows: 1

   * - Corner
     - Setup at inputs (ps)
     - Hold at inputs (ps)
     - Hold at the receivers of ``pred*`` (ps)
   * - SS
     - 27.4
     - 21.1
     - 30.8
   * - TT
     - 20.2
     - 15.7
     - 21.4
   * - FF
     - 15.7
     - 12.4
     - 14.9

Constraints
===========

The constraints of every sign-off mode (func, shift, mbist and capture) are
delivered as plain SDC, one file for each mode and corner
(``sdc/mdp_func_ss.sdc`` and so on). Each file holds the mode's clock, case
analysis, port delays, drivers, loads, derates and exceptions with their
comments. It contains numbers and object queries only and sources no other
file, so any SDC reader can take it with the delivered netlist and
parasitics.

Sign-off counts each port budget from the clock's arrival at one register
of the block, the one nearest the mean arrival of the clock's registers,
and that arrival moves with the corner. The delivered files count every
port delay from the edge of the clock itself, so that they need no register
inside the block. An input delay is the budget plus the reference
register's arrival, and an output delay is the budget less it. The late
arrival goes into ``-max`` delays and the early arrival into ``-min``
delays, as sign-off's timer takes them with the 5% on-chip variation. In
func mode at SS, for example, a lookup must arrive by 907.6 ps after the
``core_clk`` edge, which is the 500 ps budget plus 407.6 ps. A single file
cannot serve every corner, since the arrival at FF is 147 to 184 ps earlier
than at SS. The files of one mode differ only in these delays.

Like sign-off, each file drives every input through ``BUFx2_ASAP7_75t_L``,
the clock ports included. The edge that the delays count from therefore
lies at the input of that cell, and each arrival includes the cell's delay
into the clock net. The Liberty models have no driving cell and count their
arcs from the edge at the pin. Counted from the pin, a lookup at SS must
arrive by 817.9 ps (907.6 ps less the cell's 89.7 ps).

The figures in this section come from ``make views`` and ``make
check-views`` in the release 1.1 views build, whose abstract and timing
models are the ones delivered in views/.

.. list-table:: Reference register arrival added to the port budgets, late and early (release 1.1 views build of the queue repair)
   :header-rows: 1

   * - Mode
     - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - func
     - ``core_clk``
     - 407.6 and 352.8
     - 297.6 and 256.6
     - 234.4 and 203.5
   * - mbist
     - ``core_clk``
     - 404.9 and 350.4
     - 295.6 and 255.0
     - 232.0 and 203.0
   * - capture
     - ``core_clk``
     - 408.2 and 352.3
     - 297.5 and 256.8
     - 233.5 and 204.4
   * - shift
     - ``test_clk``
     - 433.3 and 376.1
     - 315.2 and 274.9
     - 249.7 and 218.2

.. list-table:: Delay of the driving cell into the clock net, late and early (release 1.1 views build of the queue repair)
   :header-rows: 1

   * - Clock
     - Modes
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``core_clk``
     - func, mbist, capture
     - 89.7 and 80.9
     - 64.6 and 58.2
     - 51.6 and 46.5
   * - ``test_clk``
     - shift
     - 14.1 and 12.4
     - 9.6 and 8.5
     - 6.9 and 6.1

``make check-views`` reads each file in a fresh OpenSTA session with the
delivered netlist and the kit's cell and SRAM Liberty at the file's corner,
and fails on any warning, for example a name that matches nothing. With the
corner's parasitics it then compares the worst setup and hold slack, and
those of every port, with sign-off's own reading of the mode on the final
database, and fails on a difference above 0.1 ps. All twelve files passed,
with 2,012 slacks compared in each (release 1.1 views build of the queue repair).

Test
====

The modes and the settings of ``test_mode``, ``scan_en`` and ``mbist_en``
in each are given in the specification (section Clocks, reset and test).
The three inputs are static within a mode and change only as the sequences
below allow. The core must ignore the block's outputs while ``test_mode``
is high, since the output registers are on the scan chains.

.. list-table:: Timing of the test ports
   :header-rows: 1

   * - Ports
     - func and MBIST, at ``core_clk``
     - shift, at ``test_clk``
   * - ``scan_in``
     - input 500 ps after the clock
     - input 2.0 ns after the clock
   * - ``scan_out``, ``mbist_done``, ``mbist_fail``
     - output needed 556 ps before the next clock
     - output needed 2.0 ns before the next clock
   * - ``lkp*``, ``hist*``, ``trn*``
     - as the interface description gives
     - input 2.0 ns after the clock, held by the tester
   * - ``pred*``
     - as the interface description gives
     - output needed 2.0 ns before the next clock

Scan
----

Every register except the two reset synchronizer flops is a scan flop, on
eight chains from ``scan_in[i]`` to ``scan_out[i]``. The chains are cut
from the placed flops in bands of equal count from south (chain 0) to north
(chain 7), and each starts and ends on the west edge. After the clock tree
each chain is ordered again leaf by leaf, in the order in which its clock
leaves first appear along the placed chain, with its flops and its ends
unchanged. Neighbouring flops then share a clock leaf except where the
chain passes from one leaf to the next, to avoid hold misses in shift from
the tree's skew. The kit's scan flop has only an inverting output, and each
flop's output drives the next one's scan input, so a chain with an odd
number of flops inverts from ``scan_in`` to ``scan_out``. The order of each
chain is in the delivered netlist.

Release 1.1 adds the seven TABLE_OFF flops of configuration register
TABLE_OFF (interface description, section Configuration registers) to the
chains as an ECO, one on each of seven chains, each beside a flop of its
chain on the same free-running clock leaf. Each added flop inverts, so the
polarity of those seven chains changes.

.. list-table:: Scan chains in the final netlist
   :header-rows: 1

   * - Chains
     - Release 1.0 flops
     - Release 1.0 polarity
     - Release 1.1 flops
     - Release 1.1 polarity
   * - 0, 1, 2, 4, 5, 6
     - 730
     - same
     - 731
     - inverted
   * - 3
     - 731
     - inverted
     - 732
     - same
   * - 7
     - 731
     - inverted
     - 731
     - inverted

The chains of release 1.1 hold 5,849 flops, so a load or unload takes 732
shifts, or 7.32 us at 100 MHz (release 1.0: 5,842 flops and 731 shifts).
In shift mode every clock gate is held open by ``scan_en``. In test mode
each macro's chip enable is held low, so the macros keep their contents,
and a bypass register stands in for each macro's read data (specification,
section Clocks, reset and test).

#. Stop ``core_clk`` and ``test_clk`` low. Raise ``test_mode``, then
   ``scan_en``. After every change of ``scan_en``, keep both clocks stopped
   for at least the time in the table below before the next rising edge.
#. Shift each pattern in on ``test_clk``, 732 cycles (731 for release 1.0).
#. Stop ``test_clk`` low and lower ``scan_en``. The multiplexer now passes
   ``core_clk``.
#. Capture with one or more pulses of ``core_clk``, and stop it low.
#. Raise ``scan_en`` and shift the response out on ``test_clk`` while the
   next pattern shifts in.
#. To leave, hold ``core_rst_n`` low for at least the last two shift
   cycles, so that the synchronizer holds the reset when ``test_mode``
   falls. Stop both clocks low, lower ``scan_en`` and then ``test_mode``,
   start ``core_clk`` and release ``core_rst_n`` after at least four of its
   rising edges.

No sign-off mode times a path from ``scan_en``: func, mbist and capture
hold it at 0 and shift at 1 by case analysis. The time that both clocks
must stay stopped after it changes is therefore checked on each final
layout by flow/scan_en_report.tcl, one of the project's own scripts that
``make signoff`` runs. At SS with the layout's extracted parasitics, it
takes the latest arrival from the ``scan_en`` port, plus the setup time, at
every SE pin of the scan flops and clock gates, and the arrival at the
clock multiplexer's select, with an ideal clock that takes no credit for
the tree's insertion delay. It fails if any SE pin has no path from
``scan_en``, or if the figure is over the stated time. In releases 1.0 to
1.2 the flow's setup check from ``scan_en`` at ``core_clk`` also bounds the
network. The derivative's flow drops that check (review row D7), and its
scan-enable network is a chain of buffers, which is why its time is longer.

.. list-table:: Time from a change of scan_en to the next clock edge (working build of the queue repair, runs/queue.rst)
   :header-rows: 1

   * - Release
     - Keep both clocks stopped for
     - Measured on the final layout at SS
   * - 1.0
     - 1.0 ns
     - 599.8 ps (SE of ``fold_tag2[49]``)
   * - 1.1
     - 1.0 ns
     - 600.7 ps (SE of ``fold_tag2[49]``)
   * - 1.2
     - 1.0 ns
     - 608.6 ps (the clock multiplexer's select)
   * - 1.3
     - 2.5 ns
     - 2,319.9 ps (SE of ``pred1_record[43]``)

Sign-off times capture as a mode of its own at ``core_clk``
(specification, section Clocks, reset and test), in the configurations of
both releases, so the paths that only capture uses, from the bypass
registers to the compare and select, are held to setup and hold at every
corner.

MBIST
-----

The controller runs March C- on all fourteen macros together, as the
specification gives it (section MBIST). Each of the 256 words takes ten
operations, one a cycle, so the test makes 2,560 accesses from cycle R on.
The last read is compared in cycle R+2,560, and ``mbist_done`` is high from
cycle R+2,561, about 2.85 us at 900 MHz. The testbench and the MBIST
simulation on the final netlist both measured 2,561 cycles (release run),
within the specification's 2,600. Each flag of ``mbist_fail`` belongs to
one macro, as the table of macros above gives, and stays set until the next
reset. The MBIST simulation puts a stuck bit in each of the fourteen macros
in turn, and each run raised that macro's flag alone. ``mbist_done`` and
the flags are held once the test ends, since the controller's clock then
stops.

#. With ``core_clk`` running, assert ``core_rst_n``.
#. Raise ``mbist_en`` while ``core_rst_n`` is low, at least two cycles
   before it rises, and release ``core_rst_n``.
#. Wait for ``mbist_done``, or 2,600 cycles from cycle R. If it has not
   risen by then, the controller has failed.
#. Read ``mbist_fail``.
#. Assert ``core_rst_n``, lower ``mbist_en`` at least two cycles before
   releasing it, and release it. The reset clears ``mbist_done`` and the
   flags, and the table clear that follows overwrites the March data.

While ``mbist_en`` is high, lookups get no prediction and training and
configuration are dropped, as the interface description gives (section
Where requests meet).

Integration trial
=================

``make integration`` builds a small wrapper around the block from the
abstract, the func models and the kit's files alone, reading the views from
the folder that ``INTEGRATION_VIEWS`` names (views/ by default). The block
is placed in R0 with a margin of 17.28 um, a whole number of sites, rows
and track pitches, so that every signal pin falls on a wrapper track. Then
23 pins on the west, north and south edges are routed through buffers to
wrapper ports, both supplies are joined and the paths into and out of the
block are timed at SS, TT and FF (run record Integration trial). The
trial read the views of release 1.0. Every pin was reached on its own layer
from outside its edge, and the router left no violation. Since M9 is
obstructed over the whole block, the supply pins can only be reached from
above, as the bumps reach them, and the core's grid cannot join them on M9
or below.

The trial counts the port budgets from the mean of the model's shortest and
longest clock tree paths (306.5 ps at SS, 231.7 ps at TT and 188.5 ps at
FF), which stands for a core tree balanced to the block's, and every slack
is then positive. Counted from the ``core_clk`` edge at the block's pin,
hold at ``lkp1_valid`` misses by 210 ps and setup at ``pred0_valid`` by
46 ps at SS, so the core's registers at the ports must see the clock about
the block's insertion delay after its pin, as section Constraints gives it.

Speed grade of 1 GHz
====================

Release 1.2 is a speed grade of release 1.1 with ``core_clk`` at 1 GHz
(1.000 ns) in functional operation, MBIST and capture, so the core's clock
controller also pulses capture at 1 GHz. Its function, outline, pins, macro
placement and power grid are those of release 1.1, so it drops into the
same core tile, and the pin positions, bump sites and conditions on the
core in these notes apply to it. ``test_clk`` and shift are unchanged, and
the jitter limits of section Clocks still hold.

The grade assumes the neighbouring units at the budgets below. Each keeps
the share of the cycle that it has at 900 MHz, and every port is still
driven by a ``BUFx2`` cell and loaded with 4 fF.

.. list-table:: Port budgets of the 1 GHz grade
   :header-rows: 1

   * - Ports
     - Neighbour
     - Budget at ``core_clk``
   * - ``lkp*``, ``hist*``
     - rename
     - inputs arrive within 450 ps of the clock edge
   * - ``trn*``
     - load-store unit
     - inputs arrive within 550 ps of the clock edge
   * - ``pred*``
     - rename
     - outputs are taken 500 ps after the clock edge
   * - ``scan_in``
     - test controller
     - inputs arrive within 450 ps of the clock edge
   * - ``scan_out``, ``mbist_done``, ``mbist_fail``
     - test controller
     - outputs are taken 500 ps after the clock edge

The hand-off views of the grade are in views/1ghz/, written by ``make
1ghz-views`` from its own final database under the file names and the cell
name (``mdp``) of release 1.1. Its abstract has release 1.1's outline, pin
shapes and obstructions, and differs only in the antenna gate area of
``test_mode``, 0.012960 um2 where release 1.1's has 0.006480 um2, since its
own synthesis buffers that input differently. The figures below come from
the release run of commit d18aeb2 (runs/1ghz.rst), of the grade's first
implementation, and were not measured again on the layout of the queue
repair, whose hold slack is +3.0 ps (FF) and mean clock insertion at SS
369.7 ps in func; the other figures in these notes that name a run are
those of release 1.1 and do not apply to the grade.

.. list-table:: Clock of the 1 GHz grade's first implementation at SS (release run of commit d18aeb2)
   :header-rows: 1

   * - Figure
     - Value
   * - latest clock arrival at a register
     - 403 ps
   * - skew between registers
     - 56 ps
   * - spread of the port registers' arrivals
     - 33 ps
   * - worst hold slack at the block's own registers
     - +1.6 ps (shift, FF)

Derivative with four tagged tables
==================================

Release 1.3 is a derivative for a lower-cost core, with the function of
release 1.1, TABLE_OFF included, and four tagged tables instead of six. It
holds ten macros and has an outline of its own, so it does not fit the core
tile of releases 1.1 and 1.2. Its cell name is ``mdp``, as in the other
releases. The clocks, modes and port budgets are those of release 1.0, with
``core_clk`` at 1.111 ns and ``test_clk`` at 10 ns. Inputs arrive within
500 ps of the clock edge on ``lkp*`` and ``hist*`` and within 611 ps on
``trn*``, and outputs on ``pred*`` are taken 556 ps after it. The
conditions on the core, the reset and the test sequences of these notes
apply to it unchanged.

Views
-----

The abstract (``mdp.lef``) and the timing models (``mdp_func_ss.lib``,
``mdp_func_tt.lib``, ``mdp_func_ff.lib``, ``mdp_shift_ss.lib``,
``mdp_shift_tt.lib`` and ``mdp_shift_ff.lib``) are committed in views/t4/.
The GDS, the netlist, the SPEF and the SDC of each mode and corner are
built by ``make t4-views`` in build/t4/views from the derivative's final
database.

Ports
-----

The port names are those of release 1.1. Five ports and one register are
narrower, as the interface description gives them for both sizes.

.. list-table:: Widths that differ from release 1.1
   :header-rows: 1

   * - Port or register
     - Release 1.1
     - Release 1.3
   * - ``pred0_record``, ``pred1_record``
     - 208
     - 162
   * - ``trn0_record``, ``trn1_record``
     - 208
     - 162
   * - ``mbist_fail``
     - 14
     - 10
   * - TABLE_OFF (configuration register)
     - 7 bits
     - 5 bits

Bits 129 to 127 of ``trn0_record`` and ``trn1_record`` hold the
alternate's confidence, which no training update reads, so they are not
read and have no load. Bank b of table Tj is flagged by ``mbist_fail`` bit
2j+b, as in release 1.1.

Outline and pins
----------------

.. list-table:: Outline of the derivative
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 160.272 x 82.620 um, origin at the lower-left corner
   * - core
     - 155.952 x 78.300 um, from (2.160, 2.160) um
   * - macros
     - ten in one row from y = 19.440 to 61.440 um, bank 0 of each table
       mirrored

The signal pins lie on the same edges as in release 1.0. ``lkp*``,
``hist*`` and ``pred*`` are on the north edge, ``trn*`` on the south edge,
and the clocks, reset and test ports on the west edge. The east edge has no
pins. The core must take each bit's position from the derivative's
abstract.

Bumps of the derivative
-----------------------

The die holds three columns and two rows of the 50 um array, centred on
it, so each rail has three bumps. Each bump must land on the M9 straps of
its net under it, as in release 1.0.

.. list-table:: Bumps over the derivative, centres from the block's origin
   :header-rows: 1

   * - Row
     - x = 30.136 um
     - x = 80.136 um
     - x = 130.136 um
   * - y = 66.310 um
     - VSS
     - VDD
     - VSS
   * - y = 16.310 um
     - VDD
     - VSS
     - VDD

The package's array must have a site at (30.136 + 50i, 16.310 + 50j) um in
the block's coordinates, which places the block's origin at (19.864,
33.690) um from an array site, modulo 50 um in each axis. The site at
(30.136, 16.310) um carries VDD. Since the array has an odd number of
columns, the block placed in R180 or MX swaps VDD and VSS at every bump,
and placed in MY it keeps them.

Scan, timing and supply
-----------------------

The block has eight scan chains, cut and ordered as in release 1.0. After
placement (``make t4-place``) chain 0 holds 564 flops and chains 1 to 7
hold 565. The final netlist keeps these lengths. Chain 0, with an even number of
flops, keeps the polarity from ``scan_in`` to ``scan_out``, and chains 1
to 7 invert. The chains hold 4,519 flops, so a load or unload takes 565
shifts. MBIST covers the ten macros, and ``mbist_done`` is high from cycle
R+2,561, as in release 1.0.

.. list-table:: Figures of the derivative (sign-off, views and own scripts of make signoff on the working build of commit cc567d4)
   :header-rows: 1

   * - Figure
     - Value
   * - clock tree from the pin, shortest and longest, SS / TT / FF
     - 266 and 341 ps / 198 and 258 ps / 159 and 211 ps
   * - reference register arrival in func, SS / TT / FF
     - 390.7 / 284.9 / 223.2 ps
   * - power on the peak workload, in all and in the macros
     - 38.30 mW, 25.56 mW
   * - supply current per rail and mean per bump, at the peak and at 1.25 times the peak
     - 54.7 and 18.2 mA, 68.4 and 22.8 mA (three bumps a rail)
   * - static drop per rail at 1.25 times the peak, own IR map
     - 8.36 mV (1.19%) on VDD, 7.61 mV (1.09%) on VSS
   * - worst drop at a macro, own IR map
     - 3.62 mV on VDD, 3.52 mV on VSS

The integration trial (section Integration trial) is run on views/t4/
with a wrapper of the derivative's widths (``make t4-integration``). It
routes the wrapper with no violation, and every trialled port meets setup
and hold at SS, TT and FF, the least margin being +48.2 ps of hold at
``trn1_distance[0]`` at FF.
The other figures in these notes that name a run are those of release 1.1
and do not apply to the derivative.

Not established
===============

No sign-off level has read the views. The integration trial (section
Integration trial) placed the abstract, routed 23 of its 1,005 signal pins
and both supplies, and timed the wrapper with the func models, but it is no
sign-off of a top level. The Liberty models have no ``pg_pin`` groups, so a
flow that takes supply pins from Liberty finds none. The abstract's antenna
figures come from the kit's cell layouts, because the kit's LEFs have no
antenna data. The kit has no antenna rules either, so no antenna check has
judged the figures, and they leave out macro pins and the block's own
wiring. The shift models were not timed against anything, and the
comparison of the func models with the block has no bound. Capture and
MBIST have constraints but no timing model of their own. The constraints
were read and timed by OpenSTA only, and no other SDC reader has been tried.
