=================
Integration trial
=================

A small wrapper level, ``mdp_wrapper``, was built from the committed
hand-off views alone, to show that a top level can place the block, route
to its pins, supply it and time it from them. ``make integration`` read the
abstract, the func models at SS, TT and FF, and the kit's technology LEF,
RVT cell LEF and RVT buffer Liberty, and ran in 46 to 52 s on four threads
in a build folder of its own. ``make integration-bad`` runs the trial again
and then plants a fault for each of its checks. Three runs gave the same
routing and slacks. The trial is not a sign-off of the wrapper, and its
slacks rest on the timing models, so they are estimates.

Wrapper
=======

The die is the block with a margin of 17.28 um on every side, 219.024 x
129.600 um. The margin is a whole number of sites, rows and track pitches
of every layer, so each of the 1,005 signal pins falls on a wrapper track,
which the run checks. The block is placed at (17.280, 17.280) um in R0 and
fixed, and the rows are cut 2 um around it. Each trialled pin except
``core_clk`` has a BUFx2 (RVT) 3 um outside the block and a port on the die
edge beyond it. ``core_clk`` runs from its port to the block directly. The
block's other inputs are left open.

.. list-table:: Trialled pins
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - west
     - M4
     - ``core_clk``, ``core_rst_n``, ``mbist_done``, ``mbist_fail[0]``
   * - north
     - M5
     - ``hist_valid[0]``, ``lkp0_pc[0]``, ``lkp0_pc[33]``, ``lkp0_valid``,
       ``lkp1_valid``, ``pred0_distance[0]``, ``pred0_hit``,
       ``pred0_record[0]``, ``pred0_record[63]``, ``pred0_record[191]``,
       ``pred0_valid``, ``pred1_valid``
   * - south
     - M5
     - ``trn0_kind[0]``, ``trn0_record[0]``, ``trn0_record[65]``,
       ``trn0_valid``, ``trn1_distance[0]``, ``trn1_record[160]``,
       ``trn1_valid``

The set holds three pairs at the edge's smallest pitch of 0.096 um
(``lkp0_pc[0]`` and ``lkp0_pc[33]``, ``pred0_distance[0]`` and
``pred0_record[0]``, ``trn0_valid`` and ``trn0_record[65]``), the pins
nearest the north-west and north-east corners (``pred0_record[191]`` and
``pred0_record[63]``) and the east end of the south pins
(``trn1_record[160]``).

What was read
=============

Every file is read with its warnings counted, and any warning stops the
run. The model's pins are then compared with the abstract's signal pins by
name and direction, in both directions, in each session::

    integration: read asap7_tech_1x_201209.lef, 30 layers
    integration: read /opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef, 212 cells
    integration: read views/mdp.lef, 1 cells
    integration: read asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz, 37 cells
    integration: read views/mdp_func_ss.lib, 1 cells
    integration: mdp_func_ss cell mdp has 1005 pins, each in the abstract with its direction
    integration: abstract mdp is 184.464 x 95.040 um, class BLOCK, 1005 signal pins (37 west on M4, 532 north on M5, 436 south on M5)
    integration: abstract VDD pin has 16 shapes on M9
    integration: abstract VSS pin has 16 shapes on M9

The TT and FF models gave the same pin comparison in their own sessions.

Routing
=======

Global route took the 45 nets on M2 to M7 without overflow, and detailed
route ended with no violation after three optimization passes (5, 1, 1 and
then 0 violations). The router found 3,496 access points on the block's
pins, all in the pin's own layer from outside its edge and none by a via,
since the abstract obstructs every layer over the whole block::

    #macroValidPlanarAp    = 3496
    #macroValidViaAp       = 0
    #macroNoAp             = 0
    [INFO DRT-0199]   Number of violations = 0.

The run then walks every routed wire and requires a point of it on each
terminal's own layer inside the terminal's shape.

.. list-table:: Routing result
   :header-rows: 1

   * - Nets
     - Wire
     - Vias
     - Layers
     - Router violations
   * - 45
     - 398.0 um
     - 180
     - M2 to M5, and M1 at the buffers' pins
     - 0

Supply
======

The wrapper grid has M1 and M2 rails under its rows, M5 straps, and M8 and
M9 straps 1.6 um wide around the block, joined by pdngen's via stacks. The
block's 16 VDD and 16 VSS pin shapes lie inside its M9 obstruction, so no
strap on M9 or below can reach them from beside the block. Straps on the
kit's Pad layer, 4 um wide at a 12 um pitch, stand in for the package. They
cross the block and drop via arrays onto its M9 shapes and onto the
wrapper's M9 straps::

    integration: supply, 32 block supply shapes on M9 carry 56 via arrays from the wrapper's Pad straps, each of its own net
    integration: supply, check_power_grid finds VDD and VSS each in one piece

Timing
======

Each corner is timed in its own session on the routed wrapper, with the
parasitics extracted by the kit's ``rcx_patterns.rules``. The wrapper's
constraints have ``core_clk`` at 1,111 ps with 33 ps of setup and 8 ps of
hold uncertainty, a propagated clock, BUFx2 drivers and 4 fF loads, and the
block's budgets: inputs at 500 ps (lookups and history) and 611 ps
(training), outputs needed 556 ps before the next edge (predictions and
MBIST), and 500 ps on ``core_rst_n`` with its hold untimed. The budgets
count from the mean of the model's shortest and longest rising clock tree
paths, which stands for a core tree balanced to the block's.

.. list-table:: Worst slacks (ps)
   :header-rows: 1

   * - Corner
     - Insertion
     - Setup into the block
     - Hold into the block
     - Setup out of the block
     - Hold out of the block
   * - SS
     - 306.5
     - +250.6 (``trn0_record[0]``)
     - +96.5 (``lkp1_valid``)
     - +260.9 (``pred0_valid``)
     - +157.0 (``pred0_record[63]``)
   * - TT
     - 231.7
     - +328.3 (``trn0_record[0]``)
     - +58.9 (``lkp1_valid``)
     - +344.0 (``pred0_valid``)
     - +109.9 (``pred0_record[63]``)
   * - FF
     - 188.5
     - +368.4 (``trn0_record[0]``)
     - +36.9 (``lkp1_valid``)
     - +391.3 (``pred0_valid``)
     - +81.8 (``mbist_fail[0]``)

Each trialled pin other than ``core_clk`` must have a timed setup path, and
each except ``core_rst_n`` a timed hold path, or the run fails. The 500 ps
bound on ``core_rst_n`` is checked against the model's setup arc, which
includes the block's clock insertion, so its slack (+715.1 ps at SS) is not
the margin of the block's own bound from the pin to the synchronizer.

The margins that the integration notes ask the core to add (at most
30.8 ps) are not in the constraints, and every slack above is larger. If the core's registers
see the edge anywhere between the model's shortest and longest paths
rather than at their mean, each slack falls by half that spread (34.5 ps at
SS, 26.4 ps at TT and 21.8 ps at FF), and the worst, hold into the block at
FF, stays at +15.1 ps. Sign-off's own reference for the budgets, the
arrival at one register with the on-chip variation (integration notes,
section Constraints), is later than these paths and was not used here.

The interface description gives the budgets as times after the clock
without naming the edge. Counted instead from the edge at the block's
``core_clk`` pin, the model misses hold at the lookup inputs and setup at
the predictions. These figures come from the same timing session on the
same routed wrapper with the insertion set to zero, a variant that the
target does not run:

.. list-table:: Worst slacks with the budgets counted from two edges (ps)
   :header-rows: 1

   * - Budgets count from
     - SS hold into the block
     - SS setup out of the block
     - FF hold into the block
   * - the block's mean insertion delay
     - +96.5 (``lkp1_valid``)
     - +260.9 (``pred0_valid``)
     - +36.9 (``lkp1_valid``)
   * - the edge at the ``core_clk`` pin
     - -210.1 (``lkp1_valid``)
     - -45.6 (``pred0_valid``)
     - -151.5 (``lkp1_valid``)

Checks on bad inputs
====================

``make integration-bad`` plants a fault for each check of the trial, and
each is caught::

    CAUGHT missing_view: integration: cannot read .../integration/bad/mdp.lef
    CAUGHT renamed_pin_read: integration: reading .../integration/bad/mdp_func_ss.lib gave 1 warnings, [WARNING ORD-2002] Liberty cell mdp pin pred1_hit missing from LEF macro.
    CAUGHT renamed_pin_model: integration: 2 pin mismatches, pin pred1_hit of the abstract is missing from mdp_func_ss; pin pred1_hits of mdp_func_ss is missing from the abstract
    CAUGHT violation: integration: 1 router violations, see .../integration/bad/drc.rpt
    CAUGHT no_report: integration: the router wrote no report .../integration/bad/none.rpt
    CAUGHT unrouted: integration: 1 routing faults, block_lkp0_valid is not routed
    CAUGHT supply_shape: integration: 1 block supply faults, VSS shape at (27.64, 81.8) um has no via
    CAUGHT open_supply: PSM-0069
    integration-bad: every planted fault was caught

OpenROAD's own warning ORD-2002 names the pin that is missing from the model
but gives the direction the wrong way round. The trial's comparison names
both directions.

Problems seen
=============

No pin of the abstract was missing from a model or the other way round, no
pin was off the wrapper's tracks or out of the router's reach, and both
supplies joined. Three points need attention at the core level:

* The abstract takes supply only from above M9, so the core's own grid
  cannot join the block's grid in metal on M9 or below. The supply reaches
  the block only through the bumps that land on its M9 straps, as the
  integration notes state.
* The port budgets hold only when the core's registers at the ports see
  the edge about the block's insertion delay after its ``core_clk`` pin,
  as the table above shows.
* The models have no ``pg_pin`` groups, so VDD and VSS come from the
  abstract only. OpenROAD accepts this, while a flow that takes supply pins
  from the Liberty will not find them.

One development build aborted in the detailed router's post-processing
with a heap error (``double free or corruption``), and the same run then
completed. Such a crash fails the target. The runs recorded here did not
crash.

Not established
===============

Only 23 of the 1,005 signal pins were routed, each over a few microns, so
access along a fully used edge was not tried. No KLayout DRC or LVS was run
on the wrapper, no antenna check (the kit has no antenna rules and the
abstract no antenna figures) and no IR drop analysis. The Pad straps stand
in for the package and are not a proposal for the chip. Only the func
models were timed, and the shift models and the copied constraints were
not read. The models carry no on-chip variation.
