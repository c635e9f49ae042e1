=================================================
Training queue repair, releases 1.1, 1.2 and 1.3
=================================================

The fault
=========

The requirements give the training unit a 12-entry queue, and the
specification's section Queue and writes lets it hold twelve messages. The
RTL of release 1.1 (``mdp_train.sv`` after eco/rtl.patch), and so every
release built from it, counted the free entries before the oldest message
left, while the oldest always leaves in stage 2 when the queue is not empty::

    assign enter[0] = accept[0] && count != SLOT_W'(QUEUE_DEPTH);
    assign enter[1] = accept[1] && (enter[0] ? count < LAST_SLOT : count != SLOT_W'(QUEUE_DEPTH));

From eleven queued at the start of a cycle, only lane 0's message could
enter, so no cycle ever ended with twelve queued, and a burst of messages to
one bank dropped one message more than the required queue would. Release
1.0's RTL has the same count and stays as it was signed off; its documents
now say that its queue holds at most eleven.

The mend counts the oldest message's entry as free, which needs only the
count register::

    assign enter[0] = accept[0];
    assign enter[1] = accept[1] && (!enter[0] || count != SLOT_W'(QUEUE_DEPTH));

The reference model of release 1.1 (eco/model.patch) came with the same
change from the locked limits. Against it, on the unmended RTL,
``+test=training`` failed at both sizes (cycle 636: bank 5's write differs
from the model's) and ``+test=random +seed=2`` failed at six tables (cycle
3599); ``signoff run --only bench`` in a scratch checkout of commit 08aec11
with the new model.patch. With the mend (commit dd41425), ``make
function-eco1`` and ``make t4-function`` passed every bench run, coverage
(100% of lines and branches) and the mutants (29 of 30, 20 of 20 in
control; the survivor is mutant 8, as before).

Release 1.1: the ECO again
==========================

Release 1.1 is an ECO on the routed database of release 1.0, so its stages
ran again from that database with one more section in flow/eco1_patch.tcl.
Release 1.0's logic reads the four-bit count c in the entry decision, the
departures and the count's next state. The patch gives all of it phi(c) in
place of c: c itself up to 10, 11 for 12, and 10 for 11 and for 13 to 15
(which no sequence reaches). Release 1.0's logic then decides from twelve
queued as it did from eleven (lane 0 only), and from eleven as from ten
(both lanes), which is the mended rule; the departures read the same, since
phi(c) is 0 only for 0 and 1 only for 1. The count's next state is then
release 1.0's at phi(c), and the patch adds c - phi(c) to it (1 for 11 and
12, 3 to 5 for 13 to 15) unless a reset or a CLEAR zeroes it. The section is
31 gates: eight for phi, eight that decode reset and CLEAR from the port
registers, six for c - phi(c) and nine for the four-bit add. An exhaustive
table of the gate equations over every count, lane offer, reset and clear
was checked by a short script before the run (not committed); the proof
below is the check that counts.

Release 1.0 was rebuilt first (``make finish``, four threads, eight for the
detailed route); ``signoff run signoff/mdp.toml`` on it ended SIGNOFF PASS
with 29 passed and its record unchanged. Its final.odb has the SHA-256
02d69f39b0e1d3670352668c38a1eae4c97335569e8b410643929dd7eb9c25f5. Then
``make eco1-finish`` (``ECO1_ROUTE_THREADS`` 12):

.. list-table:: Stages of the ECO
   :header-rows: 1

   * - Stage
     - Result
   * - ``eco1-patch``
     - 225 cells added (the 194 of the table-disable change and the 31
       above), 7 of them registers, 1 removed, 391 nets touched; the count
       reaches 28 pins through phi; 20 repair buffers
   * - ``eco1-proof``
     - equiv 6 of 6 and rtl 6 of 6 on the placed patch against the
       resynthesized mended RTL
   * - ``eco1`` (incremental route)
     - 0 violations; 801 of 32,582 nets start without a wire (one DRT-1231
       retry on ``u_train.slot_data[68]``); 955 nets routed again (the
       patch's 391, release 1.0's 564: 403 over pins of new cells, 161
       others), 115 of them clock nets
   * - ``eco1-timing`` (extracted)
     - setup -19.0 ps before swaps, +73.5 ps after 102 cells went to
       SLVT; hold +3.1 ps after one flop went to a slower flavour
   * - ``eco1-finish``
     - 78,065 instances; 6 clock leaf buffers of the new flops to SLVT; no
       pin over the slew limit

The worst setup path after the swaps runs from ``u_train.head[0]`` to
``u_train.count[2]``, through the departures, release 1.0's next-state
logic and the patch's add. The patch's own nets take 8,443 um of signal
wire, where the nets that they replace took 2,818 um in release 1.0, and
release 1.0's nets grew by 46 um. Signal wire is 2.531e5 um against the
goal of at most 252,365 um, the one pending row, as before (it was 2.528e5
um without the queue's section).

``signoff run signoff/mdp_eco1.toml`` on this build, with the new views in
views/::

    figures: ... synth_cells=28156 die_area_um2=17531 core_area_um2=16343 cell_area_um2=4662.4 wire_length_um=2.5308e+05 power_mw=52.02 period_ns=1.111 setup_slack_ns=0.07347 hold_slack_ns=0.003069 ...
    SIGNOFF OPEN mdp_eco1 (not signed off): 30 passed; open: goals; not applicable: antenna, levels, faults

Setup is +73.5 ps at SS in func, mbist and capture (goal: within 10 ps of
release 1.0's +77.5 ps) and +441.2 ps in shift; hold +3.1 ps at FF. The
frozen check against release 1.0 passed with the exceptions that
``make eco1-frozen`` writes, which did not change.

Release 1.2: a new run
======================

The grade is a new implementation of release 1.1's RTL, so its stages ran
again in build/1ghz from synthesis, with the pins of release 1.1's
abstract (which the ECO left unchanged). Four threads, eight for the
detailed route:

.. list-table:: Stages of the grade
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold (ps)
     - Notes
   * - synthesis
     - n/a
     - n/a
     - 28,170 cells, 18.4% SLVT
   * - floorplan
     - n/a
     - n/a
     - release 1.1's outline, 55.9% of the core
   * - clock tree and hold repair
     - +59.1
     - +2.0
     - 2,065 hold buffers
   * - global route
     - +4.4
     - +2.1
     - after repair
   * - detailed route
     - n/a
     - n/a
     - 0 violations
   * - ECO stage, extracted
     - +26.4 before swaps, +57.6 after
     - -0.4 before, +3.0 after
     - 261 cells to SLVT, 15 flops to a slower flavour; flow/1ghz/eco_hold.tcl
       found no cell after an input port to swap
   * - sign-off
     - +57.6 in func, mbist and capture; +448.9 in shift
     - +3.0 (FF)
     - SIGNOFF PASS mdp_1ghz, 30 passed

``signoff run signoff/mdp_1ghz.toml --record``::

    figures: ... synth_cells=28156 die_area_um2=17531 core_area_um2=16343 cell_area_um2=4693.1 wire_length_um=2.5512e+05 power_mw=57.752 period_ns=1 setup_slack_ns=0.057598 hold_slack_ns=0.003036 ...
    SIGNOFF PASS mdp_1ghz: 30 passed; not applicable: antenna, levels, faults, record

The first sign-off run of this layout failed frozen only because it started
before the ECO had written release 1.1's database, and record because the
figures had moved from the recorded ones (wire 2.551e5 um against
2.655e5 um); the run above recorded them.

Release 1.3: a new run
======================

The derivative is a new implementation too, built again in build/t4 from
synthesis of the mended sources (22,686 cells, 20.0% SLVT, where the first
release had 22,498). Its outline stays the frozen one of release 1.3 (core
155.952 x 78.300 um). The mended netlist alone would derive a core of
156.384 um, one step wider; it uses 56.1% of the frozen core, which ``make
t4-outline`` now accepts up to 56.5% (``make t4-outline-bad`` sees a bound
of 56.0% fail).

Run 1 placed the pins by edge, as release 1.3's first run did. It routed
clean (clock tree +56.4 ps and -0.9 ps of hold; global route +8.2 ps; the ECO
stage swapped 60 cells to SLVT and 29 flops to a slower flavour, and gave
+95.6 ps and +1.9 ps in the flow's own timing), but its abstract moved the
pins of release 1.3, so the run was not kept. Run 2 takes every pin shape
from the delivered abstract, views/t4/mdp.lef, before placement, as the
grade does from release 1.1's (flow/t4/settings.tcl):

.. list-table:: Stages of the derivative, run 2
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold (ps)
     - Notes
   * - floorplan
     - n/a
     - n/a
     - 817 ports take their pins from views/t4/mdp.lef; 56.1% of the core
   * - clock tree and hold repair
     - +97.1
     - +1.4
     - 2,186 hold buffers
   * - global route
     - +50.8
     - +2.0
     - after repair
   * - detailed route
     - n/a
     - n/a
     - 0 violations, 36 min at eight threads
   * - ECO stage, extracted
     - +61.6 before swaps, +76.5 after
     - -0.7 before, +3.1 after
     - 15 cells to SLVT, 17 flops to a slower flavour
   * - sign-off
     - +76.5 in func, mbist and capture; +448.0 in shift
     - +3.1 (FF)
     - SIGNOFF PASS mdp_t4, 29 passed

Its abstract has the pin shapes of the delivered one; only ``test_mode``'s
antenna gate area differs (0.002160 um2 for 0.006480). Since the floorplan
reads views/t4/mdp.lef, committing the new abstract made ``make signoff``
build the derivative once more from synthesis, and that build gave the same
stage figures (runs/index.rst).

``signoff run signoff/mdp_t4.toml --record`` within ``make signoff`` on the
working build of commit cc567d4::

    figures: ... synth_cells=22676 die_area_um2=13242 core_area_um2=12211 cell_area_um2=3788 wire_length_um=2.0743e+05 power_mw=38.301 period_ns=1.111 setup_slack_ns=0.07648 hold_slack_ns=0.003074 ...
    SIGNOFF PASS mdp_t4: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst setup path runs from ``u_train.head[3]`` to
``g_table[4].u_table.write_data[13]``. Sign-off's drop is 1.09%, and the
mutants are 29 of 30 caught with the same survivor.

The whole run
=============

``make signoff THREADS=4 ROUTE_THREADS=8 ECO1_ROUTE_THREADS=12
SIGNOFF_FLAGS=--record``, with an empty HOME, on the working build of
commit cc567d4 (the documents of the landing commit were not yet written),
from 15:14 to 17:29, exit 0. Releases 1.0 to 1.2 were up to date and were not
rebuilt; the derivative was rebuilt from synthesis, because its abstract,
whose pin shapes the floorplan reads, had been committed anew, and its
final.odb came out byte-equal to run 2's. Results:

* mdp: SIGNOFF PASS, 28 passed (record written; its figures in
  runs/signoff.csv did not change);
* mdp_eco1: SIGNOFF OPEN, 29 passed, with only the listed wire goal open
  (30 passed in the run before, which checked the record);
* mdp_1ghz: SIGNOFF PASS, 30 passed;
* mdp_t4: SIGNOFF PASS, 29 passed;
* the frozen and floorplan checks, every view check, the integration trial
  at SS, TT and FF, the failing cases (``1ghz-floorplan-check-bad``,
  ``1ghz-frozen-bad``, ``t4-outline-bad``, ``scan-en-bad``), the clock
  reports and ``make ir`` of all four layouts;
* every own script on the four layouts: scan chains of 730 or 731, 731 or 732, 731 or 732 and 564 or 565 flops shift through, MBIST over 14, 14, 14 and 10 macros in 2,561 cycles, no unknown control output, SLVT 12.1%, 12.4%, 12.4% and 13.2%, floorplans clean at 59.1%, 59.3%, 59.4% and 60.5% routed, and the scan-enable times of the table above.

The scan-enable network
=======================

No sign-off mode times a path from ``scan_en``, since every mode holds it by
case analysis. flow/scan_en_report.tcl, now among the own scripts that
``make signoff`` runs on each final layout, gives the time from a change of
``scan_en`` to the last pin that must see it (arrival plus setup at every SE
pin, and the arrival at the clock multiplexer's select, at SS with an ideal
clock), and fails above the time that the integration notes give (section
Scan) or when an SE pin has no path. ``make scan-en-bad`` shows it failing
on a limit of 10 ps.

.. list-table:: Time from a change of scan_en to the last pin that must see it, at SS
   :header-rows: 1

   * - Release
     - Figure
     - Where
     - Stated in the integration notes
   * - 1.0
     - 599.8 ps
     - SE of ``fold_tag2[49]``; the clock multiplexer's select at 560.3 ps
     - 1 ns
   * - 1.1
     - 600.7 ps
     - SE of ``fold_tag2[49]``; the select at 562.8 ps
     - 1 ns
   * - 1.2
     - 608.6 ps
     - the clock multiplexer's select
     - 1 ns
   * - 1.3
     - 2,319.9 ps
     - SE of ``pred1_record[43]``; the select at 429.8 ps
     - 2.5 ns

Every SE pin of each layout has a path from ``scan_en`` (5,881, 5,888,
5,888 and 4,554 pins). In releases 1.0 to 1.2 the flow's setup check from
``scan_en`` at ``core_clk`` keeps the network a tree. The derivative's flow
has no such check (review row D7), and its repair for slew built the network
as a chain of about forty buffers to the prediction registers; run 1 of the
derivative gave 2,158.6 ps on the same kind of chain.

Threshold flavours
==================

Registers, clock gates and cells that drive a clock net, by flavour, from
scripts/vt_share.py on each final database of this build:

.. list-table:: Flavours of registers and clock cells
   :header-rows: 1

   * - Release
     - Registers (LVT / RVT)
     - Clock gates
     - Clock-tree cells (LVT / SLVT)
   * - 1.0
     - 5,814 / 30
     - 39 LVT
     - 835 / 0
   * - 1.1
     - 5,814 / 37
     - 39 LVT
     - 829 / 6
   * - 1.2
     - 5,835 / 16
     - 39 LVT
     - 842 / 0
   * - 1.3
     - 4,501 / 20
     - 35 LVT
     - 664 / 0

No register is SLVT and no clock cell is RVT. The RVT registers are
launching flops that the flow's hold repair moved one flavour slower, and in
release 1.1 also six of the seven TABLE_OFF flops, which the ECO's repair
sized to RVT masters of the same footprint. The six SLVT clock cells of
release 1.1 are the clock leaf buffers of its new flops, which its finish
moves to SLVT.

After it, on the same build and with the records of commit d8fc41d,
``signoff run signoff/mdp_t4.toml --release`` ended SIGNOFF PASS with 30
checks passed, and ``signoff run signoff/mdp_1ghz.toml --release`` SIGNOFF
PASS with 31 (``-j 7`` each, side by side, 17:31 to 17:47).
