==============
Hand-off views
==============

The release views were built by ``make views`` within the release run's
``make signoff`` (run record make signoff from a clone), from its final
database (77,747 instances with fill), and are committed in views/, where
the check ``rebuilt`` of sign-off holds them to the built ones. During
development the same target ran on a copy of an earlier final database in
a build folder of its own, where it took 3 min 11 s on four threads, and
two further builds of that database gave byte-identical LEF, netlist, SPEF
and Liberty files. The table below is the release run's.

.. list-table:: Views in build/views
   :header-rows: 1

   * - File
     - Contents
   * - ``mdp.gds``
     - the routed GDS, with the SRAMs as empty cells
   * - ``mdp.v``
     - the final netlist without taps, fillers and decaps
   * - ``mdp_ss.spef``, ``mdp_tt.spef``, ``mdp_ff.spef``
     - extracted with the kit's ``rcx_patterns.rules``, which has one set of
       rules. The three files carry the same parasitics.
   * - ``mdp.lef``
     - the abstract
   * - ``mdp_func_{ss,tt,ff}.lib``
     - timing models in func mode, on ``core_clk``
   * - ``mdp_shift_{ss,tt,ff}.lib``
     - timing models in shift mode, on ``test_clk`` (scan ports)
   * - ``sdc/``
     - the sign-off modes' constraints (func, shift, mbist) with the files
       that they source

Abstract
========

The abstract has the die's size on the ``asap7sc7p5t`` site, the 1,005
signal pins as placed, and 16 VDD and 16 VSS pin shapes on M9. Those are the
straps under the eight bumps, cut to the 16 um pad. Obstructions cover the
whole block on M1 to M9. Every signal pin carries ``ANTENNAGATEAREA`` and
``ANTENNADIFFAREA``, the sums over the cell pins on its net of the areas in
a table that ``flow/cell_antenna.py`` extracts with KLayout from the kit's
cell GDS of the three threshold flavours. The table holds 2,706 pins of 606
cells and took 6 s to build. A few of its rows:

.. list-table:: Cell table, RVT rows
   :header-rows: 1

   * - Cell
     - Pin
     - Gate area (um2)
     - Diffusion area (um2)
   * - ``INVx1``
     - A
     - 0.003240
     - 0
   * - ``INVx1``
     - Y
     - 0
     - 0.004050
   * - ``INVx2``
     - A
     - 0.006480
     - 0
   * - ``NAND2xp5``
     - A, B
     - 0.002700 each
     - 0
   * - ``NAND2xp5``
     - Y
     - 0
     - 0.003861
   * - ``BUFx2``
     - A
     - 0.002160
     - 0
   * - ``BUFx2``
     - Y
     - 0
     - 0.005508
   * - ``BUFx12``
     - Y
     - 0
     - 0.033048
   * - ``DFFHQNx1``
     - CLK
     - 0.002160
     - 0
   * - ``TIEHIx1``
     - H
     - 0.000540
     - 0.001350

The table has a row for every signal pin of the kit's cell LEFs. No input
pin reaches diffusion. Twelve output pins also reach a gate (``CON`` of the
full and half adders, and the tie cells), and that gate area counts. The
gate areas were compared once with W times L summed over the transistors on
each pin in the kit's CDL netlists, and all 2,706 agreed.

``flow/views_abstract.tcl`` and ``scripts/check_lef.tcl`` were run by ``make
check-views`` and ``make check-views-bad``, with ``VIEW_SRC`` set to a copy
of the release 1.0 final database in a build folder of their own, on two
threads. The abstract took 25 s and the check 14 s. The check reads the
abstract against the final database and recomputes every pin's figures from
the database and the same table, within 0.000001 um2::

    PASS parse: all 10131 lines read
    PASS size 184.464 by 95.04 um
    PASS site asap7sc7p5t
    PASS pins: all 1005 signal pins match the database in name, direction, edge, layer and shape
    PASS cell table: every signal pin of the 154 cell masters in the block is in build/views/cell_antenna.tsv
    PASS antenna: all 1005 signal pins carry the gate and diffusion area of their nets' cell pins within 0.000001 um2 (largest 0.012960 and 0.005508 um2, 0 macro pins not counted)
    PASS supply VDD: USE POWER, 16 M9 strap shapes covering all 48 source points
    PASS supply VSS: USE GROUND, 16 M9 strap shapes covering all 48 source points
    PASS obstructions over the block on M1, M2, M3, M4, M5, M6, M7, M8, M9

``make check-views-bad`` plants a pin on the wrong edge, a dropped pin, a
statement that the check does not read, an antenna figure without its
semicolon, a gate area 0.001 um2 too large, a dropped diffusion area and a
missing file, and each fails::

    FAIL pin lkp0_valid is on the south edge, the database has it on the north edge
    FAIL pin pred1_hit is missing
    FAIL line 26 is not understood in state pin: ANTENNAPARTIALMETALAREA 0.05 LAYER M4 ;
    FAIL line 5697 is not understood in state pin: ANTENNAGATEAREA 0.006480
    FAIL pin test_mode has no ANTENNAGATEAREA
    FAIL pin lkp0_valid has ANTENNAGATEAREA 0.003160 um2, the database's cells give 0.002160 um2
    FAIL pin pred0_valid has no ANTENNADIFFAREA
    FAIL build/views/bad/missing.lef is missing

The same abstract written from a copy of the ECO's final database of
release 1.1 (build/eco1/finish, not yet signed off) differs only at
``mbist_en`` and ``scan_en``, whose nets reach more gate area there. The
release 1.0 abstract read against that database fails on exactly those::

    FAIL pin mbist_en has ANTENNAGATEAREA 0.012960 um2, the database's cells give 0.027540 um2
    FAIL pin scan_en has ANTENNAGATEAREA 0.012960 um2, the database's cells give 0.043200 um2

The abstract committed in views/ has not been written again with the
figures.

Timing models
=============

Each model was written by ``write_timing_model`` in a session with one
corner and the extracted parasitics, from the mode's constraints read
without ``set_driving_cell``. The tool adds a port's driving cell to every
arc that starts there, and the clock port's to all of them. The integrating
level times its own drivers instead.

``scripts/compare_model.tcl`` times each func model in a wrapper with the
same constraints and compares it with the block's own timing from the
session that wrote the model. All figures are in ps from the clock edge at
``core_clk``, the worst port of each group, with the uncertainty set to zero
on both sides. Setup and hold are the requirements at the port registers.

====== ===== ==================== ======= ======= ===========
Corner Ports Figure                 Model   Block Model-block
====== ===== ==================== ======= ======= ===========
SS     lkp   setup                 -157.7  -135.9       -21.8
SS     lkp   hold                   243.3   263.0       -19.7
SS     hist  setup                 -159.8  -138.0       -21.8
SS     hist  hold                   230.1   251.0       -20.9
SS     trn   setup                 -128.6  -105.8       -22.8
SS     trn   hold                   227.0   248.2       -21.2
SS     pred  clock-to-output max    554.4   544.2       +10.2
SS     pred  clock-to-output min    395.3   364.5       +30.8
TT     lkp   setup                 -137.2  -121.3       -15.9
TT     lkp   hold                   189.9   204.4       -14.5
TT     hist  setup                 -138.0  -122.1       -15.9
TT     hist  hold                   183.1   198.5       -15.4
TT     trn   setup                 -116.4  -100.0       -16.4
TT     trn   hold                   183.1   198.6       -15.5
TT     pred  clock-to-output max    401.1   393.9        +7.2
TT     pred  clock-to-output min    292.4   271.1       +21.3
FF     lkp   setup                 -119.6  -107.2       -12.4
FF     lkp   hold                   160.1   171.6       -11.5
FF     hist  setup                 -119.8  -107.4       -12.4
FF     hist  hold                   156.2   168.3       -12.1
FF     trn   setup                 -104.5   -91.5       -13.0
FF     trn   hold                   157.7   170.1       -12.4
FF     pred  clock-to-output max    314.8   309.3        +5.5
FF     pred  clock-to-output min    231.1   216.3       +14.8
====== ===== ==================== ======= ======= ===========

The model's setup and hold are 11 to 23 ps smaller than the block's, which
is optimistic at the top. ``write_timing_model`` sets the constraints'
derates aside while it measures, and the model's checks carry none of the 5%
on-chip variation. On the earlier database, with the derates removed from the block, its
setup and hold equalled the model's within 0.1 ps at every corner. The top must allow
for this margin at the block's inputs.

The model's latest clock-to-output is 5 to 10 ps later than the block's.
The model adds the output driver's library delay at a lumped load to the
arrival found without the port's load, where the block's own timing sees
the extracted net. This is pessimistic at the top.

The model has only the late clock-to-output, which the timer also takes for
the early one. Its earliest output is therefore 15 to 31 ps later than the
block's, which hides that much of a hold miss at the receiving registers.
At FF, the hold corner, the top must keep 15 ps of hold margin on the
``pred*`` paths.

No port arc passes an SRAM: in func mode at SS no path runs from an input to
an SRAM pin or from an SRAM pin to an output. The SRAM's typical-only view
enters the models only as the load of its clock pin on the tree. The clock
tree path figures rest partly on it and are estimates.

Not run
=======

No sign-off run was made on the views, and no top level has read them. The
LEF was read back by OpenROAD without a warning, but no routing against it
was tried. OpenROAD also reads the antenna figures back, but no antenna
check has used them, since the kit has no antenna rules. The comparison has no bound and does not fail on a difference.
The shift models were not timed against anything. From release 1.1 the
``sdc/`` folder holds plain constraints for every mode and corner, checked
by ``make check-views`` (doc/integration.rst, section Constraints). The
release 1.0 copies sourced the sign-off command's ``sdc.tcl`` for the mean
clock arrival, so they needed that command where they were read.
