=======================================
Release 1.2, the 1 GHz speed grade
=======================================

The grade is a new implementation of release 1.1's RTL with ``core_clk`` at
1.000 ns, built by release 1.0's stages with the grade's design file
(designs/mdp_1ghz.json), constraints (constraints/1ghz/) and settings
(flow/1ghz/settings.tcl) in build/1ghz (``make 1ghz-finish``). Every run
below used four threads, and eight for detailed routing.

Synthesis
=========

The period reaches ``abc -D``, but the kit's speed script maps for the
least delay and sets no target of its own, so synthesis at 1.000 ns wrote a
netlist byte-equal to release 1.1's resynthesized RTL (build/eco1/synth)::

    SLVT instances: 4438 of 28533 (15.6%)

Synthesis therefore has no setting that the new period changes, and the
first attempt went on with this netlist.

Floorplan
=========

The floorplan places every pin shape of views/mdp.lef, release 1.1's
committed abstract, and fixes it before placement, so the pin placement by
edge does not run. Macros and the power grid come from the same query as
release 1.0's, since the channel between a table's banks is held at 7.78 um
by the west strip for any table of more than 70 um2::

    floorplan: 1005 ports take their pins from views/mdp.lef
    floorplan: west strip 8.67 um, channel 7.78 um, pair 24.50 um, row at y 25.92 um, largest table 75.2 um2

``make 1ghz-floorplan-check`` lists the outline, rows, macros, pins and
supply wiring of the grade's power-grid database and of release 1.1's
final database (scripts/floorplan_fingerprint.tcl) and compares them. All
52,731 items were equal. With one macro moved by four tracks
(``make 1ghz-floorplan-check-bad``) the comparison fails on that macro.

Placed timing by class
======================

Placed timing at SS in func, with OCV, uncertainty and ideal clocks, the
worst path of each class (flow/path_classes.tcl, ``make 1ghz-classes``).
A stage is a cell on the path, the launching register or macro included.

.. list-table:: Placed, attempt 1
   :header-rows: 1

   * - Class
     - Worst slack (ps)
     - Stages
     - Worst path
     - Endpoints under 150 ps
   * - stage-3 compare and select
     - +55.1
     - 15
     - ``g_table[6].u_table.u_bank1.u_ram/rd_out[30]`` to ``pred0_record[162]``
     - 67
   * - checkpoint restore
     - +92.8
     - 11
     - ``u_history.restore_valid`` to ``fold_tag[34]``
     - 105
   * - training write requests
     - +97.8
     - 15
     - ``u_train.head[0]`` to ``g_table[3].u_table.write_valid[1]``
     - 112
   * - other registers
     - +116.4
     - 15
     - ``u_train.config_addr[1]`` to ``u_train.violation_count[14]``
     - 145
   * - ports
     - +149.3
     - 4
     - ``mbist_fail[12]`` register to its port; no lookup, history, training or prediction port under 150 ps
     - 1
   * - SRAM inputs
     - none under 150 ps
     -
     -
     - 0
   * - clock-gate enables
     - none under 150 ps
     -
     -
     - 0

The worst path of each class, with the arrival at each stage's output in ps
(build/1ghz/place/placed_classes_func.txt, cut to the stage outputs)::

    class port: slack 149.3 ps, 4 stages
          137.9  mbist_fail[12]$_SDFFE_PP0P_/QN (SDFHx2_ASAP7_75t_R)
          207.7  place3274/Y (BUFx3_ASAP7_75t_L)
          280.6  _28823_/Y (INVx1_ASAP7_75t_R)
          317.7  output4352/Y (BUFx2_ASAP7_75t_L)
          317.7  mbist_fail[12] (port)

    class write: slack 97.8 ps, 15 stages
          105.9  u_train.head[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
          196.3  place3428/Y (BUFx3_ASAP7_75t_L)
          257.4  _30601_/Y (NOR2x1_ASAP7_75t_R)
          307.7  _30614_/Y (AND3x1_ASAP7_75t_R)
          344.0  _30615_/Y (AO211x2_ASAP7_75t_SL)
          402.8  _32313_/Y (AOI211x1_ASAP7_75t_SL)
          457.1  place2781/Y (BUFx2_ASAP7_75t_L)
          490.2  _42487_/Y (OA211x2_ASAP7_75t_SL)
          521.0  _42488_/Y (AOI22x1_ASAP7_75t_R)
          561.8  _42489_/Y (AO21x1_ASAP7_75t_R)
          602.2  _42507_/Y (AND4x2_ASAP7_75t_SL)
          620.9  _42569_/Y (NAND3x1_ASAP7_75t_SL)
          668.7  place2015/Y (BUFx3_ASAP7_75t_L)
          765.9  _28052_/Y (OAI22x1_ASAP7_75t_R)
          839.7  _28053_/Y (AND2x2_ASAP7_75t_R)
          839.8  g_table[3].u_table.write_valid[1]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)

    class select: slack 55.1 ps, 15 stages
          239.8  g_table[6].u_table.u_bank1.u_ram/rd_out[30] (fakeram7_256x32)
          259.0  _39973_/Y (NOR2x1_ASAP7_75t_R)
          337.7  _39974_/Y (AO21x1_ASAP7_75t_R)
          422.7  _43574_/Y (XNOR2x2_ASAP7_75t_R)
          439.9  _43577_/Y (AND4x1_ASAP7_75t_SL)
          457.1  _43578_/Y (AND3x1_ASAP7_75t_SL)
          494.3  _43596_/Y (OA21x2_ASAP7_75t_SL)
          538.7  place2632/Y (BUFx6f_ASAP7_75t_L)
          621.2  place2630/Y (BUFx2_ASAP7_75t_L)
          660.5  _43790_/Y (OR3x1_ASAP7_75t_SL)
          696.6  _43791_/Y (NOR2x1_ASAP7_75t_SL)
          758.6  place2110/Y (BUFx2_ASAP7_75t_L)
          827.1  _47374_/Y (AO221x1_ASAP7_75t_R)
          859.9  _47375_/Y (OR3x1_ASAP7_75t_SL)
          883.9  _47376_/Y (AND2x2_ASAP7_75t_SL)
          883.9  pred0_record[162]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)

    class restore: slack 92.8 ps, 11 stages
           89.2  u_history.restore_valid$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
          200.6  _39297_/Y (INVx1_ASAP7_75t_R)
          300.4  _41457_/Y (AOI21x1_ASAP7_75t_R)
          400.0  _41471_/Y (OA211x2_ASAP7_75t_R)
          463.3  _41472_/Y (AO21x1_ASAP7_75t_R)
          527.6  place2869/Y (BUFx3_ASAP7_75t_L)
          610.0  _41483_/Y (INVx1_ASAP7_75t_SL)
          697.0  _26648_/Y (XNOR2x2_ASAP7_75t_R)
          746.8  _26650_/Y (AO21x1_ASAP7_75t_R)
          793.6  _26651_/Y (NOR2x1_ASAP7_75t_R)
          845.4  _26653_/Y (OA21x2_ASAP7_75t_R)
          845.5  fold_tag[34]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)

    class sram: no endpoint under 150 ps of slack

    class gate: no endpoint under 150 ps of slack

    class other: slack 116.4 ps, 15 stages
          136.8  u_train.config_addr[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
          232.0  _28886_/Y (INVx1_ASAP7_75t_R)
          304.4  _28901_/Y (OA31x2_ASAP7_75t_R)
          370.8  _28902_/Y (AO32x1_ASAP7_75t_R)
          446.3  _28917_/Y (OA21x2_ASAP7_75t_R)
          493.3  _28961_/Y (OA21x2_ASAP7_75t_SL)
          519.1  _38467_/Y (OA21x2_ASAP7_75t_SL)
          541.7  _38468_/Y (AO21x1_ASAP7_75t_SL)
          561.0  _38478_/Y (AOI21x1_ASAP7_75t_SL)
          582.2  _38479_/Y (NAND2x1_ASAP7_75t_SL)
          633.8  _38480_/Y (OA22x2_ASAP7_75t_SL)
          699.8  place1900/Y (BUFx3_ASAP7_75t_L)
          740.9  _38483_/Y (INVx3_ASAP7_75t_SL)
          784.8  place1898/Y (BUFx6f_ASAP7_75t_L)
          827.7  _27868_/Y (AOI211x1_ASAP7_75t_R)
          827.8  u_train.violation_count[14]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)

The stage-3 path runs from the macro's read data (239.8 ps, derated)
through the tag compare and the longest-match select.

Placed timing was inside 5% of the period, so the clock tree followed.

Clock tree, global and detailed route
=====================================

Release 1.0's tree, hold and repair steps ran unchanged at the grade's
constraints. Before repair the tree left 901 endpoints under zero at SS;
``repair_timing`` resized 96 cells (40 of them to a faster flavour) and
added four buffers, which left +0.7 ps on placement parasitics. The worst
path then ended at a training-queue clock gate, whose clock arrives 156 ps
ahead of the launching register's::

    u_train.config_addr[1]$_DFF_P_/CLK   445.1  (propagated)
    u_train.g_entry[6].u_gate/ENA        1219.3 (ICGx4_ASAP7_75t_L)
    u_train.g_entry[6].u_gate/CLK        1288.8 (propagated)
    slack (MET)                             0.7

Global routing had no overflow. Its parasitics took 37 ps from the tree's
estimate (-36.4 ps before repair), and repair at global route brought setup
back to +4.5 ps with hold at +2.0 ps, so detailed routing started. It ended
after 41 min at eight threads with no violation.

The ECO stage (flow/eco.tcl, unchanged) read extracted parasitics at -7.0 ps
of setup, moved the 442 logic cells of the 200 worst paths under 65 ps to
their SLVT twins and slowed 20 launching flops for hold::

    worst slack max -6.99
    eco: 442 cells on paths under 65.0 ps of setup swapped to SLVT
    worst slack max 66.02
    eco: 20 flops swapped to a slower flavour
    worst slack min -0.03

.. list-table:: Attempt 1 by stage, func at SS
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Note
   * - placed, ideal clocks
     - +55.1
     - +3.1
     - no overflow check yet
   * - tree, after repair
     - +0.7
     - +2.0
     - 2,276 hold buffers
   * - global route, before and after repair
     - -36.4, +4.5
     - -2.1, +2.0
     - no overflow, 325,944 um
   * - detailed route, extracted
     - -7.0
     - -3.0
     - 0 violations, 265,527 um
   * - ECO swaps
     - +66.0
     - -0.03
     - 442 cells to SLVT, 20 flops slower

Utilization with scan was 56.0% at the floorplan (release 1.1: 55.9%) and
59.7% of the core after routing (release 1.1: 59.2%, scripts/check_floorplan.tcl).
The SLVT share is 10.6% of 33,054 instances (scripts/vt_share.py; release
1.1: 12.2%).

First sign-off
==============

``signoff run signoff/mdp_1ghz.toml`` on that layout failed slack on one
hold endpoint, besides the views that had not been built yet::

    FAIL  slack        71 of 72 items passed
        fail hold/shift/FF: -0.00059 ns (at least 0), scan_in[1] to u_train.g_entry[1].entry[37]$_DFF_P_/SI

The path starts at the port, so the ECO stage, which slows launching
flops, had nothing to swap. Its two hold buffers from the tree stage had
lost 2.6 ps to the routed wire. The grade's ECO stage now sources
flow/1ghz/eco_hold.tcl (``ECO_HOLD``), which gives the first cell after
such a port its slower twin, with the same footprint and pins::

    eco: input3909 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R, after port scan_in[1]
    worst slack min 2.15

Release 1.0 reads no such script, and its ECO stage rebuilt eco.odb byte
for byte after the change.

Sign-off
========

With the views of ``make 1ghz-views`` committed in views/1ghz/, the run
with ``--record`` on the working build of commit 5ffd09e ended::

    SIGNOFF PASS mdp_1ghz: 30 passed; not applicable: antenna, levels, faults, record

.. list-table:: Sign-off figures, release 1.1 against the grade
   :header-rows: 1

   * - Figure
     - Release 1.1 (1.111 ns)
     - Grade (1.000 ns)
   * - setup at SS, func and capture / mbist / shift
     - +76.9 / +76.9 / +441 ps
     - +66.0 / +70.8 / +448 ps
   * - hold, worst corner
     - +2.8 ps (FF)
     - +1.6 ps (FF, shift); +3.0 ps in func
   * - clock latency / skew / port skew
     - 407 / 52 / 31 ps
     - 403 / 56 / 33 ps
   * - cell area
     - 4,658.7 um2
     - 4,738.6 um2
   * - signal wire
     - 252,799 um
     - 265,527 um
   * - power (sign-off workload)
     - 52.02 mW
     - 57.77 mW
   * - IR drop, sign-off
     - 0.93%
     - 1.00%
   * - router and drc markers
     - 0
     - 0

The project's own scripts on the grade's layout, from the same build:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - scripts/scan_shift_sim.py
     - PASS, 8 chains of 731 and 732 flops, 52 s
   * - scripts/mbist_sim.py --period-ns 1.0
     - PASS, done in 2,561 cycles, a stuck bit in each of the 14 macros raised its own fail bit
   * - scripts/fourstate_sim.py --period-ns 1.0 --design designs/mdp_1ghz.json
     - PASS, no control output unknown after reset in RTL or netlist
   * - scripts/vt_share.py
     - PASS, SLVT 3,517 of 33,054 instances (10.6%)
   * - scripts/check_floorplan.tcl
     - clean, 5,849 scan flops found by their scan pins (3 SDFHx2, 1 SLVT)
   * - make ir, 2.0 mW for an SRAM accessed every cycle
     - PASS, VDD 1.03% and VSS 0.97% at 1.25 times peak; 1.16% with the Liberty's SRAM power
   * - make clock-reports
     - worst clock-pin slew 53.5 ps at SS, at ``g_table[6].u_table.u_bank1.u_ram/clk``, none over 60 ps
   * - make 1ghz-check-views
     - every plain SDC times the block as sign-off does; the abstract matches the database

Failing cases
=============

``make 1ghz-frozen-bad`` moves ``lkp0_valid`` by four tracks in a copy of
the grade's final database, and the frozen check of the grade's
configuration fails on it::

    FAIL  frozen       2 of 4 items passed, 45 s
        fail pins: 1 changes: lkp0_valid (was M5 107.184 94.956 107.208 95.04, is M5 107.76 94.956 107.784 95.04)
        fail pin_order: 3 changes: lkp0_valid (was top edge after pred1_record[43], is top edge after pred1_record[50]), ...

``make 1ghz-floorplan-check-bad`` moves one macro the same way::

    < macro g_table\[3\].u_table.u_bank1.u_ram 100456 25920 R0 FIRM
    > macro g_table\[3\].u_table.u_bank1.u_ram 101032 25920 R0 FIRM

scripts/check_floorplan.tcl now finds scan flops by their scan pins. Its
planted faults (``make check-floorplan-bad``, run by CI) include a resized
scan flop outside every chain, which the census by the x1 master had let
pass; in a rehearsal of .ci/run on a clone of commit 5ffd09e::

    FAIL 1 SDFHx2_ASAP7_75t_L flops are in no chain, such as eco_scan_flop
    check-floorplan-bad: every planted fault was caught

Releases 1.0 and 1.1
====================

A copy of the tree of commit dc2299c, with an empty build folder and an
empty HOME, ran ``make finish eco1-finish THREADS=4 ROUTE_THREADS=8
ECO1_ROUTE_THREADS=12`` in 78 min. Every stage database of release 1.0,
and release 1.1's routed and final databases, were byte-equal to the
released ones. After the ECO hook of commit 5ffd09e the same copy reran
release 1.0's ECO stage, which wrote eco.odb byte for byte again.

Release run
===========

``make signoff THREADS=4 ROUTE_THREADS=8 ECO1_ROUTE_THREADS=12
SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit d18aeb2 beside the
locked limits, with an empty build folder and an empty HOME and no pull
during the run. It took 200 min (12,009 s) and exited 0.

- Release 1.0's final database and release 1.1's final database were byte
  for byte equal to the released ones, and every stage database of the
  grade, its final database and its views were equal to those of the
  working build and to views/1ghz/. The figures that it recorded equal
  runs/signoff.csv.
- ``SIGNOFF PASS mdp: 28 passed``; ``SIGNOFF OPEN mdp_eco1: 29 passed; open:
  goals`` (the listed wire goal); ``SIGNOFF PASS mdp_1ghz: 30 passed``.
- Every own script passed on the three layouts: scan shift, MBIST (2,561
  cycles, at 1 GHz on the grade), four-state, SLVT share (12.1%, 12.2%,
  10.6%), floorplan check, IR map (VDD 0.92%, 0.92% and 1.03%) and
  clock-pin slew (35.1, 53.1 and 53.5 ps at SS). The floorplan comparison
  found 52,731 items equal to release 1.1's, and both failing cases failed.

``signoff run signoff/mdp_1ghz.toml --release`` on that build ended::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS mdp_1ghz: 31 passed; not applicable: antenna, levels, faults

Attempts
========

The grade closed in its first attempt, with release 1.0's stages and
settings at the new period and one hold fix after routing. No setting of
synthesis or placement, threshold mix beyond the ECO stage's swaps, clock
latency change or RTL change was needed, so none was made.

Not done
========

- The grade's hold margin is +1.6 ps in shift at FF, against +2.8 ps in
  release 1.1. No timing of the grade inside the core was run.
- The placed class report uses placement parasitics and ideal clocks; the
  classes were not reported again after the tree.
