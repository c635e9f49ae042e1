===================================================
Release 1.3, the derivative with four tagged tables
===================================================

The derivative is release 1.1's function with ``NUM_TAGGED`` at 4, built
by release 1.0's stages in build/t4 with its own design file
(designs/mdp_t4.json), settings (flow/t4/settings.tcl) and flow constraints
(constraints/t4/). Its sources are release 1.1's patched copies with
t4/rtl.patch and t4/tb.patch on top (``make t4-src``). Every run below used
four threads, and eight for detailed routing.

Synthesis and outline
=====================

Synthesis at 1.111 ns (``make t4-synth``) wrote 22,498 cells, 4,521 of
them flip-flops, 35 clock gates and ten macros, in 6,427 um2::

    SLVT instances: 4282 of 22498 (19.0%)

The plan estimated about 24,000 placed instances. The floorplan derives the
outline from this netlist by the specification's method, 56% of the core
with the macros, about 2:1, and the frozen outline in flow/t4/settings.tcl
is that derivation (``make t4-outline``)::

    floorplan: outline derived from the netlist, core 155.952 x 78.300 um
    floorplan: cells 3317 um2 with scan, macros 3511 um2, core 155.95 x 78.30 um, utilization 55.9%
    floorplan: west strip 17.06 um, east strip 16.42 um, channel 7.78 um, pair 24.50 um, row at y 19.44 um, largest table 75.2 um2
    pdn: 3 x 2 bumps from (30.14, 16.31), 36 VDD and 36 VSS source points

The channels keep the width derived from the largest table, and the 33.47 um
left beside the five pairs is split between the west strip and an east
strip, so that the row stands centred (specification, section Floorplan of
the derivative). The first full pass below froze this outline, and
signoff/mdp_t4.toml has carried the die-area goal of 13,242 um2 since.

Attempt 1
=========

Placed timing at SS in func, with scan flops, clock gates, OCV,
uncertainty and ideal clocks, the worst path of each class
(flow/path_classes.tcl, ``make t4-classes``, window widened to 400 ps):

.. list-table:: Placed, attempt 1
   :header-rows: 1

   * - Class
     - Worst slack (ps)
     - Stages
     - Worst path
   * - other registers
     - +134.1
     - 17
     - ``u_train.port_kind[0]`` to ``g_table[4].u_table.g_bank[0].g_sweep.state[2]``
   * - stage-3 compare and select
     - +167.9
     - 14
     - ``g_table[4].u_table.u_bank0.u_ram/rd_out[23]`` to ``pred1_record[120]``
   * - training write requests
     - +168.2
     - 13
     - ``u_train.head[3]`` to ``g_table[4].u_table.write_data[10]``
   * - checkpoint restore
     - +202.4
     - 13
     - ``u_history.restore_id[1]`` to ``fold_tag[43]``
   * - ports
     - +244.6
     - 5
     - ``trn0_record[1]`` to ``u_train.config_addr[0]``
   * - SRAM inputs
     - +253.2
     - 12
     - ``clear_active`` to ``g_table[3].u_table.u_bank0.u_ram/addr_in[2]``
   * - clock-gate enables
     - +349.4
     - 10
     - ``u_reset_sync.q`` to ``u_train.g_entry[2].u_gate/ENA``

The tree left +85.7 ps. Global route read -155.6 ps before repair, every
failing path ending at a scan enable pin, and repair then ran 648
iterations, removed 22 buffers and cloned five gates to reach +0.6 ps.
Detailed routing ended with no violation and the ECO stage swapped 49
cells to SLVT. ``signoff run signoff/mdp_t4.toml`` then failed electrical
alone among the design's checks::

    FAIL  electrical   13 of 25 items passed
        fail slew/func/SS: 225 pins over; worst clone4420/A 0.8185 ns (at most 0.32), u_train.g_filter[0].record[74]$_DFF_P_/SE 0.8184 ns (at most 0.32)

Setup was +98.3 ps and hold +3.1 ps. The pins over the limit were the
scan enables of the training filter registers. The removed buffers had
merged their nets into one of 168 loads, and its M3 wiring gave 0.82 ns of
slew at the far loads. No sign-off mode times any path from ``scan_en``:
func, mbist and capture hold it at 0 and shift holds it at 1 by case
analysis. So the repair worked on a check that only the flow makes. The
derivative's flow constraints therefore drop the setup check from
``scan_en`` and keep its hold check (constraints/t4/mdp_flow.sdc, review row
D7).

Attempt 2
=========

The stages ran again from the floorplan with that constraint. Placement
differed, and the training configuration's path to a table's sweep state
came out worst:

.. list-table:: Placed, attempt 2
   :header-rows: 1

   * - Class
     - Worst slack (ps)
     - Stages
     - Worst path
   * - other registers
     - +39.9
     - 17
     - ``u_train.config_addr[2]`` to ``g_table[2].u_table.g_bank[0].g_sweep.state[0]``
   * - checkpoint restore
     - +138.7
     - 16
     - ``u_history.head[0]`` to ``fold_index[13]``
   * - training write requests
     - +161.5
     - 17
     - ``u_train.head[3]`` to ``g_table[1].u_table.write_data[13]``
   * - stage-3 compare and select
     - +173.4
     - 12
     - ``g_table[4].u_table.u_bank0.u_ram/rd_out[23]`` to ``pred1_record[121]``
   * - SRAM inputs
     - +177.7
     - 13
     - ``clear_active`` to ``g_table[3].u_table.u_bank0.u_ram/addr_in[2]``
   * - ports
     - +256.5
     - 5
     - ``trn0_record[2]`` to ``u_train.config_addr[0]``
   * - clock-gate enables
     - +296.0
     - 10
     - ``u_train.config_addr[2]`` to ``u_train.g_entry[11].u_gate/ENA``

Placed timing was inside 5% of the period, so the tree followed.

.. list-table:: Stages, attempt 2
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold (ps)
     - Notes
   * - placement
     - +39.9
     - n/a
     - 4,519 scan flops on chains of 564 and 565
   * - clock tree and hold repair
     - +5.4
     - +2.0
     - 1,708 hold buffers; the worst path is the one placed worst, with 59 ps of skew against it
   * - global route
     - -6.5 before repair, +35.0 after
     - +2.1
     - no overflow, 249,663 um; repair inserted two buffers
   * - detailed route
     - n/a
     - n/a
     - 0 violations after 35 min at eight threads
   * - ECO stage, extracted
     - +76.9
     - -1.1 before, +3.4 after
     - no path under 65 ps, so no SLVT swap; 13 flops to a slower flavour for hold
   * - sign-off
     - +76.9 in func, mbist and capture; +446.8 in shift
     - +3.4 (FF)
     - SIGNOFF PASS

The largest net of scan enables now has 20 loads, where attempt 1 had 168.

Sign-off
========

``signoff run signoff/mdp_t4.toml --record`` on the working build of
commit 96ebcf3, with the views of views/t4/ committed::

    figures: bench_lookup_rate=2 bench_lookup_latency=4 bench_training_dropped=0 bench_cycles=4000 bench_mbist_cycles=2561 synth_cells=22488 die_area_um2=13242 core_area_um2=12211 cell_area_um2=3738.6 wire_length_um=2.0092e+05 power_mw=38.057 period_ns=1.111 setup_slack_ns=0.076885 hold_slack_ns=0.003355 timed_endpoints=37483 exceptions=16 excepted_endpoints=8 max_delays_ns=0.5
    SIGNOFF PASS mdp_t4: 29 passed; not applicable: frozen, antenna, levels, faults, record

One mutant of 30 survives: ``test_enable`` of the T0 bank-0 bypass gate
stuck at 0. It survives in releases 1.1 and 1.2 too, and killing it needs
a test that clocks the bypass registers while ``scan_en`` is high and the
enable is low, which the locked bench has not. Coverage is 100% of lines
and branches.

The project's own scripts on the same layout:

.. list-table:: Own scripts
   :header-rows: 1

   * - Script
     - Result
   * - scripts/scan_shift_sim.py
     - pass, 8 chains of 564 and 565 flops, chain 0 non-inverting
   * - scripts/mbist_sim.py
     - pass, 10 macros in 5 tables, 2,561 cycles, a stuck bit in each macro raises its own flag alone
   * - scripts/fourstate_sim.py
     - pass, no control output unknown after reset, RTL and netlist, 597 shifts
   * - scripts/vt_share.py
     - pass, SLVT 3,179 of 25,656 instances (12.4%)
   * - scripts/check_floorplan.tcl
     - clean, die 160.272 x 82.620 um, utilization 60.1%, five channels of 7.78 um, strips 17.06 and 16.42 um
   * - flow/ir_map.py at 1.8 mW an SRAM
     - pass, VDD 7.30 mV (1.04%), VSS 6.52 mV (0.93%); 8.11 and 7.24 mV with the Liberty's SRAM power
   * - ``make clock-reports``
     - worst clock-pin slew 43.6 ps at SS, none over 60 ps in any mode or corner

``make t4-check-views`` passed on the abstract and the constraints, and the
integration trial on views/t4/ with the wrapper cut to the derivative's
widths (``make t4-integration``) passed at SS, TT and FF.

Not run or not checked
======================

The class report was made at placement only, with ideal clocks. The IR
map and the own scripts above ran on the working build with the commands
of the Makefile's sign-off target. The release run below ran them through
``make signoff``, with the same results. The timing
views were not read by any level above the integration trial.

Release run
===========

``make signoff THREADS=4 ROUTE_THREADS=8 ECO1_ROUTE_THREADS=12
SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 96ebcf3 beside the
locked limits, with an empty build folder and an empty HOME, from 01:48.
Two minutes in, a ``pkill -f`` aimed at a command in the working build
matched the text of the target's own recipe and ended its top shell. The
two lanes ran on to their end regardless (about 04:05). They built releases 1.0,
1.1 and 1.2 and the derivative with their views, and ran release 1.0's and
1.1's checks, sign-off runs and own scripts. The steps after the lanes did
not run. A second ``make signoff`` with the same command on the same build
folder (04:12 to 05:31) rebuilt nothing and ran the whole target again,
with exit 0.

.. list-table:: Release run
   :header-rows: 1

   * - Item
     - Result
   * - release 1.0 final.odb
     - byte-equal to the released database
   * - release 1.1 final.odb
     - byte-equal to the released database
   * - release 1.2 final.odb
     - byte-equal to the working build's and to release 1.2's release run
   * - derivative final.odb, views/t4/ abstract and Liberty
     - byte-equal to the working build's and to the committed views
   * - mdp
     - SIGNOFF PASS, 28 passed
   * - mdp_eco1
     - SIGNOFF OPEN, 29 passed, its wire goal open
   * - mdp_1ghz
     - SIGNOFF PASS, 30 passed
   * - mdp_t4
     - SIGNOFF PASS, 29 passed; figures equal to the working build's
   * - ``signoff run signoff/mdp_t4.toml --release`` on that build
     - SIGNOFF PASS, 30 passed, the record compared
   * - own scripts, four layouts
     - all pass; derivative: chains of 564 and 565, MBIST 10 macros in 2,561 cycles, four-state, SLVT 12.4%, floorplan clean, IR map 1.04% and 0.93%, clock-pin slew 43.6 ps
   * - recorded figures
     - runs/signoff.csv unchanged by ``--record``
