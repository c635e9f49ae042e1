==========================
Release 1.1 ECO: TABLE_OFF
==========================

Release 1.1 is the routed database of release 1.0 (build/finish/final.odb)
with configuration register TABLE_OFF added as a functional ECO. The RTL,
model and testbench changes are the patches in eco/, which make applies to
a copy under build/eco1/src. The stages are ``make eco1-src``,
``eco1-synth``, ``eco1-patch``, ``eco1`` and ``eco1-finish``.

Finding the patch
=================

No tool computes a functional patch. flow/eco_patch.py reads the release
1.0 netlist and the resynthesized patched RTL, matches registers, ports and
macros by name, and evaluates both netlists on random values at those cut
points, so that every net gets a signature.

The flow runs it with ``--exact``: every endpoint (register, clock gate or
macro input) whose cone in the new netlist a TABLE_OFF register reaches, or
whose signature changed, is driven by a copy of its whole new cone, down to
the registers, ports and macros of release 1.0. Gates of the start that are
then left without loads are removed. The patch is right by construction
wherever the registers of both netlists correspond by name::

    eco_patch: exact, 1101 endpoints take their whole new cone
    eco_patch: 1115 endpoints changed, 7 new registers, 3402 new cells, 0 endpoints missing in the old netlist, 0 old registers absent from the new netlist
    eco1: 3409 cells added, 7 of them registers, 1101 endpoints moved
    eco1: 2636 cells of the start left without loads and removed, and 0 patch cells that nothing reads

On the placed patch (the database that flow/eco1.tcl writes before detailed
routing), ``signoff run signoff/mdp_eco1.toml --only equiv,structure``
passed::

    PASS  structure    7 of 7 items passed, 18 s
    PASS  equiv        6 of 6 items passed, 25 s

The routed layout of this patch is that of release 1.1 (section Routed
results), on which equiv passed again.

Smaller patches that failed
---------------------------

The first patches reused the nets of release 1.0 wherever a signature
matched: an endpoint gated by a new register took one gate, an old net that
the change alters was replaced for the loads that lead only to changed
endpoints, and the rest was rebuilt from the new netlist. The first form of
the RTL change gave 2,727 cells. Written again, so that each bank's address
keeps its release 1.0 function and the aging sweep stops on the next value
of TABLE_OFF, it gave 804 cells, against the plan's estimate of about a
hundred. The sign-off command proved neither equivalent:

.. list-table:: Patches and their equivalence
   :header-rows: 1

   * - Patch
     - Cells added
     - equiv on the layout
     - Cause
   * - signatures, 4,096 values
     - 811
     - 1,588 registers, 5 outputs and 14 macro inputs differ, 7 nets with
       two drivers
     - the TABLE_OFF flops' output nets kept the new netlist's names
       (``_02111_`` and on), which the release 1.0 netlist gives to other
       nets, so each flop was joined to an existing net
   * - the same, with own net names
     - 811
     - 840 registers differ (placed patch)
     - random values miss changes and coincidences: 918 changed endpoints
       were found at 4,096 values and 1,036 at 16,384, and the patch checked
       against the new netlist with another seed differed at 74 endpoints
   * - exact cones
     - 3,409
     - equiv passes (placed patch)
     -

A signature match is no proof, and the first two patches were laid out and
routed before the proof was run on the placed patch. The exact patch costs
four times the cells. Its goal in signoff/mdp_eco1.toml (at most 3,700)
counts the patch as computed before layout (3,409 cells) and the buffers
of its repair before routing.

Layout
======

flow/eco1.tcl reads the release 1.0 database and its parasitics, notes the
cells of the worst setup path at SS, takes out the fill, and starts an
incremental global route. It then adds the patch cells and the seven
TABLE_OFF flops as scan flops, moves the changed endpoints, and removes the
gates of the start that are left without loads. New cells are placed where
their nets lead and legalized with every start cell locked and a free site
on each side. Each TABLE_OFF flop goes on one of the six chains of 730 flops
or on one of the two of 731, beside the nearest flop of that chain that is
on the free-running clock, and takes that flop's clock leaf and scan enable.

The patch comes from synthesis unsized. Before routing, repair_design and
repair_timing run on placement parasitics with every mode's paths timed
(the test controls lose their case analysis). Only nets that the patch
touches may be buffered, only cells on those nets may change, and only to a
master of the same footprint, so that no start cell moves. The wires of
every touched net and of every cell within 2 um of a new cell are taken up,
and the design is routed again at twelve threads.

After routing, flow/eco1_timing.tcl extracts the layout and makes threshold
swaps only, which keep every wire: drivers of nets over the slew limit and
logic cells of paths under 72 ps at SS go to SLVT, in rounds until nothing
changes, and launching flops of hold paths under 3 ps go one flavour
slower. flow/eco1_finish.tcl applies the swaps and moves the clock leaf
buffers of the seven new flops to SLVT. A net still over the slew limit
would then get buffers, with the nets of the cells within 2 um of them
routed again (except nets of more than 20 pins), before the layout is
filled and extracted. No net needed it on the release layout.

The router computes pin access only for the pins of the nets that it
routes, so an untouched net that it later rips up can have none, and the
route stops with DRT-1231::

    [ERROR DRT-1231] Pin u_train.g_entry\[1\].entry\[3\]$_DFF_P_/D does not have access point

This is why the neighbourhood of the changes is routed again. The ECO's
route takes up the nets within 3 um of the named pin and routes again when
it happens, and the finish takes up the small nets within 1 um of it and
the pin's own net, twice at most in both.

Routed results
==============

The first routed exact patch (pre-route repair at a 60 ps margin, without
the wire-length limit) was routed clean in 57 min at twelve threads. Its
setup at SS on extracted parasitics read -37.3 ps before swaps, against
+63.7 ps on the placement estimate: an unsized AND3x1 drove 28 fF of wire
to a write_valid flop. One round of swaps gave +41.2 ps. ``signoff run
signoff/mdp_eco1.toml`` on that layout passed every check except four.
Frozen named 25 swapped cells that the check sees as no change. Electrical
found 22 pins over the 320 ps slew limit at SS (worst 344.5 ps at
``place2713/A``), on a release 1.0 buffer net and a write_valid net whose
wires the route had moved. The setup goal read 41.2 ps, and no record was
written. The pre-route repair now buffers touched nets longer than 50 um
at a 130 ps margin, the swaps repeat, and the finish can buffer a net over
the slew limit. [frozen] now lists only what the check sees.

The release layout came from the make signoff run of the release clone::

    eco1: repair added 178 buffers and resized 7 start cells within their footprint
    eco1: nets of 19863 cells beside the new ones routed again as well
    eco1: 19795 nets routed again
    eco1: 0 router violations
    timing: routed ECO before swaps, setup -31.7 ps, hold 2.1 ps
    timing: 200 cells on paths under 72.0 ps of setup swapped to SLVT
    timing: 10 flops swapped to a slower flavour
    timing: routed ECO after swaps, setup 2.0 ps, hold 3.2 ps
    eco1: 0 pins on 0 nets over the slew limit after the swaps
    eco1: the worst setup path of the start keeps its 15 cells

The detailed route took 54 min 11 s. Setup is met, but under the ECO's
goal of +67.5 ps. Two write_valid endpoints of table 1 read +2.0 and +24.9
ps after the swaps, and every other endpoint reads +79 ps or more. Both lie
behind patch gates that are already SLVT and drive long wires (an AO21x1
into 27 fF, then an AND3x1 at 104 ps of slew), which only a larger cell or
a buffer mends.

A post-route repair that resized patch cells only (no buffers, which could
land on a start cell's pin) took the estimate to +75.3 ps with six cells,
two of them larger. Its route around them stopped on DRT-1231 at the SE
pin of ``u_train.g_filter[1].record[136]``, an untouched flop whose 43-pin
scan enable net the router took up, in each of the four forms that were
tried. With every net within 5 um of the changed cells routed again and
the 482 nets within 3 um of that pin taken up, 821 violations were left
after 64 passes. With only small nets near the changed cells, and the 130
small nets within 1 um of the pin taken up, the route stayed at 164
violations for four passes and was stopped. That repair was dropped, and
the setup goal stays open in signoff/pending.

Release clone
=============

The release clone was a fresh clone of commit de4ec85 with an empty build
folder and an empty ``HOME``, in which ``make signoff THREADS=4
ROUTE_THREADS=8 ECO1_ROUTE_THREADS=12 SIGNOFF_FLAGS=--record`` ran. It was
pulled to commit 0f47ff2 during the release 1.0 route and to c4e9631 during
the ECO's route, before any stage that the pulls changed had started. That
pass was stopped in the views once the finish showed +2.0 ps. Later passes
of the same command redid the finish with the post-route repair described
above, and the last one, at commit 16075a1, redid the finish and
everything after it. It was pulled to commit 8d7cb36 during the views,
which added the views and [frozen] table that this layout produces, and
then ran both sign-offs and every own script. The release 1.0 stages of the
first pass rebuilt build/finish/final.odb byte for byte equal to that of
the earlier clean clone, which equals release 1.0's.

.. list-table:: Release 1.0 and release 1.1, from the sign-off runs of the release clone
   :header-rows: 1

   * - Figure
     - Release 1.0 (signoff/mdp.toml)
     - Release 1.1 (signoff/mdp_eco1.toml)
   * - verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF OPEN, 28 checks passed, goals open
   * - setup at SS (func, mbist, capture)
     - +77.5 ps
     - +2.0 ps
   * - hold, worst of SS, TT and FF
     - +3.0 ps at FF
     - +3.0 ps at FF (+2.95 ps in shift)
   * - placed cells
     - 31,847
     - 32,798
   * - cell area
     - 4,637.0 um2 (59.1%)
     - 4,720.4 um2 (59.6%)
   * - signal wire length
     - 247,416 um
     - 305,500 um
   * - vias
     - 353,415
     - 401,025
   * - timed endpoints
     - 49,036
     - 49,785
   * - power (sign-off, workload activity)
     - 51.95 mW
     - 52.01 mW
   * - static IR drop (sign-off)
     - 0.93%
     - 0.94%
   * - clock skew, worst clock-pin slew
     - 51.0 ps, 26.3 ps
     - 58.0 ps, 46.3 ps
   * - DRC
     - 0 (48,802 stock markers)
     - 0 (54,277 stock markers)

The ECO's own figures, as sign-off counts them against the release 1.0
database, are 3,587 cells added (3,409 of the patch with its seven
registers and 178 repair buffers), 2,636 removed, 121 resized in place, 0
moved and 19,815 nets routed again. Its size goal (at most 3,700) is met.
The wire length grew by 23% because every net near a new cell was routed
again.

.. list-table:: Own scripts on the release 1.1 netlist and layout
   :header-rows: 1

   * - Script
     - Result
   * - scripts/scan_shift_sim.py
     - PASS, 8 chains of 731 or 732 flops, 256 or more bits each, 0 mismatches
   * - scripts/mbist_sim.py
     - PASS, done in 2,561 cycles with no fail; a stuck bit in each of the
       14 macros raised its own ``mbist_fail`` bit alone
   * - scripts/fourstate_sim.py
     - PASS, no control output unknown after reset in RTL or netlist
   * - scripts/vt_share.py
     - PASS, SLVT 4,807 of 32,812 instances (14.7%)
   * - scripts/check_floorplan.tcl
     - clean
   * - flow/ir_map.py
     - PASS, 0.93% on VDD and 0.85% on VSS at 1.25 times the peak
   * - make clock-reports
     - clock-pin slew at most 52.1 ps at SS, at ``g_table[2].u_table.off``, 0 pins over 60 ps

runs/layout_eco1.png was drawn by scripts/layout_picture.py from the
release clone's build/eco1/finish/final.gds, with the layers of ``make
picture``.

Not run: ``signoff run signoff/mdp_eco1.toml --release``, since the setup
goal is open.
