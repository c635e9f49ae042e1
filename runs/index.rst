====
Runs
====

Each row is one run of the flow at four threads, from a build folder that
held only what the row says. Slacks are at SS with estimated parasitics
until a row says routed; hold is the worst of SS and FF. Records of the
runs that decided something follow the table.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS func / mbist (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - trial synthesis, five tagged tables
     - generic synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 21,220
   * - trial synthesis, six tagged tables
     - generic synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 23,614
   * - first placement, repair on the func SDC
     - placement
     - +139.1 / -2001.8
     - -122,716
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - placement with the flow SDC
     - placement
     - +139.95 / +139.95
     - 0
     - +3.69
     - n/a
     - n/a
     - 3,790 (mapped, before scan)
     - 28,485 placed
   * - clock tree and hold repair
     - clock tree
     - +116.25 / +90.76
     - 0
     - +1.98
     - n/a
     - n/a
     - n/a
     - 28,485 + 809 clock + 6,557 hold buffers
   * - macros on the register tree, large gates upsized
     - clock tree
     - +118.05 / +118.05
     - 0
     - +1.38
     - n/a
     - n/a
     - 4,751
     - 33,485
   * - global route
     - global route
     - +56.3 / +56.3
     - 0
     - +2.0
     - 0
     - n/a
     - n/a
     - n/a
   * - detailed route, first whole sign-off (routed)
     - GDS, sign-off FAIL
     - +55.7 / +55.7
     - 0
     - -4.4 at FF
     - 0
     - 0 (47,238 stock markers)
     - 4,756.6
     - 33,543 placed
   * - buffer hold ECO
     - stopped in detailed route
     - +55.69
     - n/a
     - -4.42 before 107 buffers
     - 0
     - 425,572 at 40% of the first pass
     - n/a
     - n/a
   * - threshold hold ECO, last whole sign-off (routed)
     - GDS, SIGNOFF PASS
     - +55.7 / +55.7
     - 0
     - +3.0 at FF
     - 0
     - 0 (47,238 stock markers)
     - 4,756.6
     - 33,543 placed

   * - grid fix, leaf-ordered chains, SRAMs a tree level ahead (tree)
     - clock tree
     - +118.1 / +118.1
     - 0
     - +2.0
     - n/a
     - n/a
     - n/a
     - 2,022 hold buffers, 147.4 um2
   * - same, global route
     - global route
     - +57.1 / +57.1
     - 0
     - +2.2
     - 0
     - n/a
     - n/a
     - n/a
   * - first clean make signoff, commit a0b6b15 (routed)
     - GDS, SIGNOFF FAIL (electrical)
     - +64.0 / +64.0
     - 0
     - +3.1 at FF
     - 0
     - 0 (47,512 stock markers)
     - 4,632.2
     - 31,826 placed
   * - global-route repair with 30% slew reserve
     - global route
     - +57.1 / +57.1
     - 0
     - +2.2
     - 0
     - n/a
     - n/a
     - n/a
   * - second clean make signoff, commit 4b624c8 (routed)
     - GDS, SIGNOFF PASS
     - +55.3 / +55.3
     - 0
     - +3.0 at FF
     - 0
     - 0 (48,802 stock markers)
     - 4,637.0
     - 31,847 placed
   * - setup swaps in the ECO, make signoff from the ECO stage, commit 43a1145 (routed, release)
     - GDS, SIGNOFF PASS; --release PASS at dd096a9
     - +77.5 / +77.5
     - 0
     - +3.0 at FF
     - 0
     - 0 (48,802 stock markers)
     - 4,637.0
     - 31,847 placed
   * - release 1.0 stages in a clean clone of commit 42cfb9d (release 1.1 work)
     - finish, database equal byte for byte to release 1.0's; ECO stage stopped
     - +77.5 / +77.5, capture +77.5 (--only lock,timing,crossings on the equal layout)
     - 0
     - +3.0 at FF
     - 0
     - not run
     - 4,637.0
     - 31,847 placed
   * - ECO, 811-cell signature patch, commit 26a6903 (routed)
     - ECO routed and finished, equiv FAIL (1,588 registers)
     - not timed
     - not timed
     - not timed
     - n/a
     - 0 router violations
     - n/a
     - 811 added, 676 removed
   * - ECO, 811-cell patch with own net names, commit 8ffaa26 (placed)
     - patch placed, equiv FAIL (840 registers); run stopped
     - not timed
     - not timed
     - not timed
     - n/a
     - not run
     - n/a
     - 811 added, 676 removed
   * - ECO, exact patch, commit e727207 (placed)
     - patch placed, equiv and structure PASS; not routed
     - not timed
     - not timed
     - not timed
     - n/a
     - not run
     - n/a
     - 3,409 added, 2,636 removed
   * - ECO, exact patch, repair at a 60 ps margin, commits e0ed4de and de4ec85 (routed)
     - ECO finished, sign-off FAIL on frozen, electrical (22 slew pins), setup goal, record
     - +41.2
     - 0
     - +3.1
     - n/a
     - 0
     - 4,702
     - 3,428 added, 2,636 removed
   * - release clone, release 1.0 stages and sign-off, commits de4ec85 to 8d7cb36 (routed)
     - SIGNOFF PASS mdp, 27 checks
     - +77.5 / +77.5
     - 0
     - +3.0
     - n/a
     - 0
     - 4,637
     - 31,847 placed
   * - release clone, ECO with pre-route repair and swaps, commits 0f47ff2 to 8d7cb36 (routed)
     - SIGNOFF OPEN mdp_eco1, 28 checks passed, setup goal open
     - +2.0 / +2.0
     - 0
     - +3.0
     - n/a
     - 0
     - 4,720
     - 3,587 added, 2,636 removed, 32,798 placed
   * - working build, directed patch, held-net route in four rounds, commit d98100d (routed)
     - SIGNOFF FAIL mdp_eco1, 26 checks passed; routing, drc failed, wire goal open
     - +74.6 / +74.6
     - 0
     - +1.9
     - n/a
     - 568 router, 167 DRC markers
     - 4,659
     - 194 added, 1 removed, 1,226 nets routed again, 32,040 placed
   * - working build, directed patch, incremental route, commit e9e2867 (routed)
     - SIGNOFF FAIL mdp_eco1, 29 checks passed; record failed on the first form's figures, wire goal open
     - +76.9 / +76.9
     - 0
     - +2.8
     - n/a
     - 0
     - 4,659
     - 194 added, 1 removed, 877 nets routed again, 32,054 placed
   * - release run of release 1.1, make signoff in a clean clone of commit e9e2867 (routed)
     - SIGNOFF PASS mdp (27 passed); SIGNOFF OPEN mdp_eco1, 28 passed, wire goal open; every own script passes on both layouts
     - +76.9 / +76.9
     - 0
     - +2.8
     - n/a
     - 0
     - 4,659
     - 194 added, 1 removed, 877 nets routed again, 32,054 placed
   * - 1 GHz grade, attempt 1, working build, commit dc2299c (placed)
     - placement, ideal clocks
     - +55.1 / +55.1
     - 0
     - +3.1
     - n/a
     - n/a
     - n/a
     - 5,849 scan flops
   * - 1 GHz grade, attempt 1, commit dc2299c (global route)
     - global route after repair
     - +4.5
     - 0
     - +2.0
     - 0
     - n/a
     - n/a
     - 325,944 um routed globally
   * - 1 GHz grade, attempt 1, commit dc2299c (routed), first sign-off
     - SIGNOFF FAIL mdp_1ghz: slack (hold -0.6 ps in shift at FF from scan_in[1]) and rebuilt (no views yet)
     - +66.0 / +70.8
     - 0
     - -0.6
     - n/a
     - 0
     - 4,738.6
     - 442 cells to SLVT in the ECO stage
   * - 1 GHz grade, port hold fix, commit 5ffd09e (routed)
     - SIGNOFF PASS mdp_1ghz, 30 passed; every own script passes
     - +66.0 / +70.8
     - 0
     - +1.6
     - n/a
     - 0
     - 4,738.6
     - 33,054 placed
   * - copy of commit dc2299c, make finish eco1-finish, empty build folder and HOME
     - release 1.0 and 1.1 final databases
     - +77.5 / +76.9 (as released)
     - 0
     - n/a
     - n/a
     - 0
     - n/a
     - every database byte-equal to the released ones, 78 min
   * - release run of release 1.2, make signoff in a fresh clone of commit d18aeb2 (routed)
     - SIGNOFF PASS mdp (28 passed); SIGNOFF OPEN mdp_eco1 (29 passed, wire goal); SIGNOFF PASS mdp_1ghz (30 passed, 31 with --release); every own script passes on the three layouts
     - 1.2: +66.0 / +70.8
     - 0
     - 1.2: +1.6
     - n/a
     - 0
     - 1.2: 4,738.6
     - releases 1.0 and 1.1 byte-equal to the released databases, 200 min
   * - derivative with four tagged tables, attempt 1, the flow of commit 1685984 without constraints/t4 (routed)
     - SIGNOFF FAIL mdp_t4 on electrical alone: 225 scan-enable pins over the slew limit, worst 0.82 ns
     - 1.3: +98.3
     - 0
     - 1.3: +3.1
     - 0
     - 0
     - 1.3: 3,726.4
     - 1.3: 25,684
   * - derivative, attempt 2, no flow setup check from scan_en, commit 96ebcf3 (routed)
     - SIGNOFF PASS mdp_t4 (29 passed); every own script passes
     - 1.3: +76.9 / +76.9
     - 0
     - 1.3: +3.4
     - 0
     - 0
     - 1.3: 3,738.6
     - 1.3: 25,646
   * - release run of release 1.3, make signoff in a fresh clone of commit 96ebcf3 (routed)
     - SIGNOFF PASS mdp (28 passed); SIGNOFF OPEN mdp_eco1 (29 passed, wire goal); SIGNOFF PASS mdp_1ghz (30 passed); SIGNOFF PASS mdp_t4 (29 passed, 30 with --release); every own script passes on the four layouts
     - 1.3: +76.9 / +76.9
     - 0
     - 1.3: +3.4
     - 0
     - 0
     - 1.3: 3,738.6
     - releases 1.0 and 1.1 byte-equal to the released databases, 1.2 and 1.3 to the working build's; a second make signoff on the same build after the first's top recipe was killed
   * - training queue repair: release 1.0 rebuilt by make finish at commit dd41425 (routed)
     - SIGNOFF PASS mdp (29 passed), record unchanged
     - 1.0: +77.5 / +77.5
     - 0
     - 1.0: +3.0
     - 0
     - 0
     - 1.0: 4,637.0
     - 1.0: 31,861
   * - release 1.1's ECO with the queue's section, on that database (routed)
     - SIGNOFF OPEN mdp_eco1 (30 passed, wire goal 2.531e5 um)
     - 1.1: +73.5 / +73.5
     - 0
     - 1.1: +3.1
     - n/a
     - 0
     - 1.1: 4,662.4
     - 1.1: 32,085
   * - release 1.2, new run on the mended RTL (routed)
     - SIGNOFF PASS mdp_1ghz (30 passed)
     - 1.2: +57.6 / +57.6
     - 0
     - 1.2: +3.0
     - 0
     - 0
     - 1.2: 4,693.1
     - 1.2: 32,495
   * - derivative, run 1 on the mended RTL, pins placed by edge (routed)
     - not signed off: the pins moved from the delivered abstract's
     - 1.3: +95.6 (flow's timing)
     - n/a
     - 1.3: +1.9 (flow's timing)
     - 0
     - 0
     - n/a
     - 1.3: 26,135
   * - derivative, run 2, pins from the delivered abstract, commit cc567d4 (routed)
     - SIGNOFF PASS mdp_t4 (29 passed); every own script passes
     - 1.3: +76.5 / +76.5
     - 0
     - 1.3: +3.1
     - 0
     - 0
     - 1.3: 3,788.0
     - 1.3: 26,233
   * - make signoff on the working build of commit cc567d4 (routed)
     - SIGNOFF PASS mdp (28 passed); SIGNOFF OPEN mdp_eco1 (29 passed, wire goal); SIGNOFF PASS mdp_1ghz (30 passed); SIGNOFF PASS mdp_t4 (29 passed); every own script passes on the four layouts; exit 0
     - see the rows above
     - 0
     - see the rows above
     - 0
     - 0
     - see the rows above
     - the derivative rebuilt from synthesis, equal to run 2; releases 1.0 to 1.2 up to date

Records
=======

.. toctree::

   trial_synthesis
   placement
   clock_tree
   routing
   eco
   hold_repair
   ir_drop
   clean_signoff
   signoff
   views
   release
   integration
   eco1
   1ghz
   t4
   queue
