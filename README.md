# Lawsonite MDP

The store-distance memory dependence predictor of one core of a 64-core
server processor, in ASAP7. For each of up to two loads per cycle it
predicts how far back in the 128-entry store queue the producing store
lies, from an untagged base table and tagged tables indexed by folded
branch history, and it learns from ordering violations and commit
confirmations. Two 256x32 macros hold each table. The block has its own
power grid to M9, eight scan chains, clock gating and a March C- memory
test. It comes in two sizes and two speed grades: six tagged tables and
fourteen macros at 900 MHz (releases 1.0 and 1.1) and at 1 GHz (release
1.2) in one outline, and four tagged tables and ten macros at 900 MHz in an
outline of its own (release 1.3).

![Release 1.3 layout, M3 and M4](runs/layout_t4.png)

## Targets and results

Figures come from `make signoff THREADS=4 ROUTE_THREADS=8
ECO1_ROUTE_THREADS=12 SIGNOFF_FLAGS=--record` with an empty HOME on the
working build of commit cc567d4, which held the layouts of the training
queue's repair (runs/queue.rst): release 1.0 rebuilt from its frozen
sources, release 1.1's ECO run again on it, and new runs of releases 1.2 and
1.3 on the mended RTL. That invocation rebuilt the derivative from synthesis
once more and ran all four configurations and the project's own scripts; it
did not rebuild releases 1.0 to 1.2, whose stages were up to date. No
release run in a fresh clone has been made of this state.

| Target | Specification | Release 1.0 | Release 1.1 | Release 1.2 | Release 1.3 | Run |
|---|---|---|---|---|---|---|
| size | 4 to 6 tagged tables | 6 tables, 14 macros | the same | the same | 4 tables, 10 macros | design |
| training queue | 12 entries | holds at most 11 (RTL frozen) | 12 | 12 | 12 | bench `test=training` against the model of release 1.1 |
| core_clk | 1.111 ns (1.0, 1.1, 1.3), 1.000 ns (1.2) | 1.111 ns | 1.111 ns | 1.000 ns | 1.111 ns | sign-off |
| setup at SS, 0.63 V, 100 C | slack >= 0 | +77.5 ps in func, mbist and capture; +441 ps in shift | +73.5 ps; +441 ps in shift | +57.6 ps; +449 ps in shift | +76.5 ps in func, mbist and capture; +448 ps in shift | sign-off |
| hold at SS, TT and FF | slack >= 0 | +3.0 ps (FF) | +3.1 ps (FF) | +3.0 ps (FF) | +3.1 ps (FF) | sign-off |
| uncertainty, OCV, port budgets | 33/8 ps, 5%; lkp and hist 45%, trn 55%, pred 50% of the cycle | 500/611/556 ps, sdc check passes | as 1.0 | 450/550/500 ps, sdc check passes | as 1.0 | sign-off |
| lookups accepted | 2 per cycle | 2.0 | 2.0 | 2.0 | 2.0 | bench `test=workload` |
| prediction latency | at most 6 cycles | 4 | 4 | 4 | 4 | bench `test=workload` |
| TABLE_OFF (from 1.1) | interface description, Table disable | n/a | every bench run passes on the patched RTL and the ECO's netlist | release 1.1's bench passes on the grade's RTL and netlists | release 1.1's bench with t4/tb.patch passes on the RTL and netlists | bench, gatesim |
| equivalence | netlist equal to the RTL | equiv and rtl pass | 6 of 6 on the placed patch and the routed ECO | 6 of 6 | 6 of 6 | sign-off |
| ECO goals (1.1) | setup within 10 ps of 1.0; at most 300 cells added, 20 removed, 1,500 nets routed again; wire within 2% of 1.0 | n/a | setup +73.5 ps; 225 added, 1 removed, 970 nets; wire 2.531e5 um, missed (at most 252,365, open) | n/a | n/a | `signoff run signoff/mdp_eco1.toml` |
| pins and outline (1.2, 1.3) | 1.2: release 1.1's ports, pin shapes and outline; 1.3: its own delivered pins and outline | n/a | n/a | frozen check passes; floorplan, macros and grid equal to 1.1's | pins from the delivered abstract, frozen outline at 56.1% | sign-off, `make 1ghz-floorplan-check`, `make t4-outline` |
| scan | eight chains within one flop | 730 or 731 flops | 731 or 732 | 731 or 732 | 564 or 565 | scripts/scan_shift_sim.py |
| scan_en to the next clock edge | stated in the integration notes | 599.8 ps (1 ns stated) | 600.7 ps (1 ns) | 608.6 ps (1 ns) | 2,319.9 ps (2.5 ns) | flow/scan_en_report.tcl |
| SLVT share | at most 25% of instances | 12.1% of 31,861 | 12.4% of 32,085 | 12.4% of 32,495 | 13.2% of 26,233 | scripts/vt_share.py |
| outline | die of 17,532 um2 at most (1.0 to 1.2), 13,242 um2 at most (1.3) | 184.464 x 95.040 um, 17,531 um2 | the same | the same | 160.272 x 82.620 um, 13,242 um2 | sign-off goal, scripts/check_floorplan.tcl |
| utilization of the core | about 56% at the floorplan | 55.9% at the floorplan, 59.1% routed | 59.3% routed | 55.9% at the floorplan, 59.4% routed | 56.1% at the floorplan, 60.5% routed | floorplan stage, scripts/check_floorplan.tcl |
| routing layers | signals M1 to M7 | M2 to M7, none on M8 or M9 | the same | the same | the same | sign-off routing |
| static IR drop | 3% at 1.25 x peak | own map 0.92% VDD, 0.90% VSS; sign-off 0.93% | the same | own map 1.09% VDD, 1.04% VSS at 2.0 mW an SRAM; sign-off 1.05% | own map 1.19% VDD, 1.09% VSS, three bumps a rail; sign-off 1.09% | flow/ir_map.py, sign-off ir |
| clock-pin slew | at most 60 ps | 35.1 ps at SS | 53.7 ps at SS | 44.2 ps at SS | 50.2 ps at SS | `make clock-reports` |
| DRC and LVS | no error beyond a stock block's | clean, router markers 0 | clean | clean | clean | sign-off |
| MBIST | all macros | 2,561 cycles, a stuck bit in each macro flags its own | the same | the same at 1 GHz | the same over 10 macros | scripts/mbist_sim.py |
| mutants caught | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | the same | the same | the same | sign-off |
| coverage | 90% lines and branches | 100% and 100% | the same | the same | the same | sign-off |
| cell area, wire, power | reported | 4,637.0 um2, 247,416 um, 51.95 mW | 4,662.4 um2, 253,080 um, 52.02 mW | 4,693.1 um2, 255,120 um, 57.75 mW | 3,788.0 um2, 207,430 um, 38.30 mW | sign-off |
| placed cells | 68,000 at most (1.0 to 1.2), 48,000 (1.3) | 31,861 | 32,085 | 32,495 | 26,233 | scripts/vt_share.py |
| verdict | SIGNOFF PASS | SIGNOFF PASS, 28 passed | SIGNOFF OPEN, 29 passed, wire goal | SIGNOFF PASS, 30 passed; `--release` PASS, 31 passed | SIGNOFF PASS, 29 passed; `--release` PASS, 30 passed | sign-off |
| hand-off views | LEF, Liberty, netlist, SPEF, SDC | release 1.0's views at commit 022e9a9 | views/ | views/1ghz/ | views/t4/ | `make views`, `make 1ghz-views`, `make t4-views` |

## Release 1.3

Release 1.3 is a derivative of the block for a lower-cost core: release
1.1's function, TABLE_OFF and the twelve-entry queue included, with four
tagged tables (history lengths 4, 13, 40 and 128) and ten macros in five
pairs, at 900 MHz with release 1.0's constraints (doc/spec.rst, section
Derivative with four tagged tables). It is built in build/t4 by release
1.0's stages from release 1.1's sources with t4/rtl.patch (`NUM_TAGGED` 4)
and t4/tb.patch (the bench's changes that the table count forces, each with
its reason), with the derivative's design file (designs/mdp_t4.json),
settings (flow/t4/settings.tcl) and flow constraints (constraints/t4/). The
outline was derived from the first synthesized netlist with scan at 56%: a
core of 155.952 x 78.300 um in a die of 160.272 x 82.620 um, with the width
left beside the five pairs split between the west strip and an east strip
so that the row stands centred. It is frozen, and the pins come from the
delivered abstract, views/t4/mdp.lef. The shared sign-off settings are split
by table count (signoff/mdp.common.toml, mdp.tables6.toml,
mdp.tables4.toml), and the project's own scripts take their table and bank
counts from the netlist. The derivative's flow has no setup check from
`scan_en` (review row D7), so its scan-enable network is a chain of
buffers, and the integration notes give it 2.5 ns where the other releases
have 1 ns. `signoff run signoff/mdp_t4.toml` ends SIGNOFF PASS with 29 checks passed, and with `--release` on the same build SIGNOFF PASS with 30
(runs/queue.rst; the first implementation is in runs/t4.rst). Release 1.3
is signed off.

## Release 1.2

Release 1.2 is a speed grade of release 1.1 at 1 GHz for the faster bin of
the core (doc/spec.rst, section Speed grade of 1 GHz). Its function is
release 1.1's, the same at the ports cycle for cycle, and release 1.1's
testbench checks it unchanged. It is a new implementation of release 1.1's
RTL, built in build/1ghz by release 1.0's stages with the grade's design
file (designs/mdp_1ghz.json), constraints (constraints/1ghz/) and settings
(flow/1ghz/settings.tcl). The floorplan takes every pin shape from release
1.1's abstract and fixes it before placement; macros and grid come from the
same query as release 1.0's, and `make 1ghz-floorplan-check` compares them
with release 1.1's final database. The period, port budgets, SRAM power of
the IR map and the grade's settings are variables whose defaults are
release 1.0's values, and the stamps of releases 1.0 and 1.1 name their
constraint files one by one, so that the grade's files never make them
rebuild. flow/1ghz/eco_hold.tcl gives the first cell after an input port
its slower twin where a hold path from a port misses; on the current layout
it found none. `signoff run signoff/mdp_1ghz.toml` ends SIGNOFF PASS with 30 checks passed, and with `--release` SIGNOFF PASS with 31
(runs/queue.rst; the first implementation is in runs/1ghz.rst). Release 1.2
is signed off.

## Release 1.1

Release 1.1 is release 1.0 with two functional changes made as one ECO on
its routed database: configuration register TABLE_OFF (address 3, one bit a
table) switches a table off, so that a block whose macro fails MBIST in the
field keeps predicting from the tables that remain (doc/interface.rst,
section Table disable), and the training queue holds twelve messages. It
also adds sign-off mode `capture`, stand-alone hand-off constraints and an
integration trial of the views.

Release 1.1 is not signed off: one goal of the ECO is missed. The ECO is a
directed patch of 225 cells at pins that release 1.0 already has
(flow/eco1_patch.tcl), proved equal to the resynthesized patched RTL before
routing, and routed in the router's incremental mode, in which the nets of
release 1.0 keep their wires and only the patch's nets and the nets over
its pins are routed. `signoff run signoff/mdp_eco1.toml` passes every check
except the ECO's goal for signal wire: 2.531e5 um against at most 252,365
um (release 1.0 plus 2%). The patch's own nets need 5,625 um more than the
nets that they replace, which is more than the 2% on its own, while the nets
of release 1.0 grew by 46 um (runs/queue.rst, runs/eco1.rst). That goal is
the one row of signoff/pending. The ECO stages are `make eco1-src`,
`eco1-synth`, `eco1-patch`, `eco1-proof` (equiv and rtl on the placed
patch), `eco1` (the incremental route, flow/eco1_route.py, with
flow/eco1_count.py counting what changed against release 1.0),
`eco1-timing` and `eco1-finish`; views/ holds the views of the ECO's final
database, and the integration notes describe them.

## Release 1.0

Release 1.0 stays as it was signed off, and `make finish` still rebuilds
its database: rtl/, tb/, model/ and the flow up to build/finish are those of
release 1.0 (RTL frozen at commit 9b0b3e1, release records at commit
022e9a9, runs/release.rst). Its training queue holds at most eleven
messages, one fewer than the requirements ask: its RTL counts the free
entries before the oldest message leaves (specification, section Filter).
On the working build above, `signoff run signoff/mdp.toml` ends SIGNOFF PASS with 28 checks passed,
with its recorded figures unchanged. A checkout of commit 022e9a9 gives the
release exactly as it was signed off, views and records included. The
outline is a die of 184.464 x 95.040 um (17,531 um2) around a core of
180.144 x 90.720 um, as for releases 1.1 and 1.2.

## Open items

- No release run in a fresh clone has been made of the repaired layouts.
  The figures above come from the working build, on which `make signoff`
  rebuilt only the derivative; releases 1.0 to 1.2 were built by the same
  make targets earlier in the session (runs/queue.rst).
- Release 1.1 misses its signal wire goal: 2.531e5 um against at most
  252,365 um (release 1.0 plus 2%). The patch's own nets are 5,625 um longer
  than the nets that they replace, which alone exceeds the 2%, so no route of
  this patch meets the goal; the nets of release 1.0 grew by 46 um.
- The integration notes' figures of release 1.1's views and of the
  derivative were read again from this build. Those labelled release run
  are release 1.0's, whose layout did not change, and the grade's clock
  table is still that of its first implementation (release run of commit
  d18aeb2); it was not measured again on the grade's new layout.
- No sign-off mode times `scan_en`: every mode holds it by case analysis.
  flow/scan_en_report.tcl, one of the own scripts, holds each final layout
  to the time that the integration notes give. The derivative's flow has no
  setup check from `scan_en` (review row D7), and its repair builds the
  scan-enable network as a chain of slew buffers: 2,319.9 ps at SS against
  the stated 2.5 ns, a margin of 180 ps.
- The derivative's outline was derived from its first netlist. The current
  netlist would derive a core 0.432 um wider; it uses 56.1% of the frozen
  core, and `make t4-outline` accepts up to 56.5%.
- The derivative's bench patch changes the aging test's count of
  violations, which the review did not foresee (review row D6).
- The grade's hold slack is +3.0 ps at FF, and no timing of the grade inside
  the core was run.
- The incremental route of release 1.1 changes the wires of 161 nets of
  release 1.0 that it was not asked to route, 87 of them clock nets with the
  tree's root among them, where it clears markers in its later iterations.
  Setting their wire type FIXED changed nothing in the installed router. The
  sign-off's clocks and frozen checks pass on the result (runs/eco1.rst).
- The ECO's route stops once with DRT-1231 on an untouched pin beside a new
  gate, which the stage mends by routing that pin's net again
  (flow/eco1_access_pins.txt). The cause in the router is read from its
  source and not traced further.
- The three restated outcomes of TABLE_OFF (doc/interface.rst, section
  Table disable) follow from the mask positions. With T0 off, a violation
  without a provider is trained as a T0 update, so T0 is turned on again only
  with a CLEAR, and two such violations leave the queue one a cycle.
- The abstract's antenna figures are derived from the kit's cell layouts,
  since no LEF of the ASAP7 platform holds antenna data or rules. No
  antenna check has judged them, and a macro pin on a port's net would add
  nothing (none does).
- Mutant 8 of the default draw (a bypass clock gate's test enable stuck at 0)
  survives. With `scan_en` high every clock gate passes the clock, but every
  reader of a bypass register follows an access that reloads it, so no port
  shows whether a gate passed the clock in an idle cycle, and the bench may
  not reach inside the design (the mutants run on a flat netlist). Only a
  netlist scan chain shows it, which scripts/scan_shift_sim.py covers
  (doc/verification.rst).
- A TABLE_OFF packet during MBIST is dropped, which no port shows, because
  MBIST owns every bank and its exit reset zeroes TABLE_OFF.
- The timing models carry no on-chip variation and take the late
  clock-to-output as the early one, and have no `pg_pin` groups. The
  margins that the core must add at each corner are in doc/integration.rst.
- The SRAM has a typical-only timing view under a 10% derate, and its power
  is the Liberty's. Figures that rest on it are estimates.
- The integration trial routes 23 of the 1,005 signal pins and is no
  sign-off of a top level.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both
900 MHz configurations of six tagged tables (signoff/mdp.toml for release
1.0 and signoff/mdp_eco1.toml for the ECO's patched sources), `--only
lock,design` on the grade's (signoff/mdp_1ghz.toml), `--only
lock,design,bench` on the derivative's (signoff/mdp_t4.toml) with its
outline checks (with its failing case), supply and floorplan checks and its
flow through placement, the
flow of release 1.0 through placement (which stops on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an open
supply pin), the floorplan check and its planted faults, and `signoff run
--early` on the placed database.

`make signoff` rebuilds every release from the committed files and signs
them off. It makes the patched sources first, then runs two lanes side by
side: release 1.0 to the GDS, the ECO of release 1.1 on its database, the
ECO's views, their checks and the sign-off of both configurations; and the
1 GHz grade, then the derivative, each to the GDS and views. The grade's
and the derivative's checks, failing cases, sign-off runs and the
project's own scripts follow. The stages of release 1.0 are `make synth`,
`floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco` and `finish`;
those of the ECO are `eco1-src` (the patches of eco/ applied to a copy),
`eco1-synth`, `eco1-patch` (the directed patch), `eco1-proof` (equiv and
rtl on the placed patch), `eco1` (the route of what changed),
`eco1-timing` (threshold swaps on the extracted routed ECO) and
`eco1-finish`, with `eco1-frozen` to write the configuration's [frozen]
exceptions from the ECO's cell lists. Other targets are `gds`,
`clock-reports` and `ir` (with `LAYOUT=build/eco1/finish` for the ECO),
`views` (with `VIEW_SRC`), `check-views`, `check-views-bad`, `integration`
and `integration-bad`, `pin-table` and `picture` (with `PICTURE_GDS` and
`PICTURE`). The grade's stages are `make 1ghz-synth`, `1ghz-floorplan`,
`1ghz-pdn`, `1ghz-place`, `1ghz-cts`, `1ghz-grt`, `1ghz-route`, `1ghz-eco`
and `1ghz-finish`, which run release 1.0's stages in build/1ghz with the
grade's files, with `1ghz-floorplan-check`, `1ghz-classes` (placed timing
by class), `1ghz-views`, `1ghz-check-views` and the failing cases
`1ghz-floorplan-check-bad` and `1ghz-frozen-bad`. The derivative's are
`make t4-src`, `t4-synth`, `t4-floorplan` to `t4-finish` in build/t4, with
`t4-outline`, `t4-sources`, `t4-classes`, `t4-views`, `t4-check-views`,
`t4-integration`, `t4-function`, `t4-ci` and the failing case
`t4-outline-bad`. The own scripts that `make signoff` runs on each final
layout are scripts/scan_shift_sim.py, mbist_sim.py, fourstate_sim.py,
vt_share.py, check_floorplan.tcl and flow/scan_en_report.tcl, whose failing
case is `make scan-en-bad`. Every stage saves a database
under `build/` and reruns only when the content of its inputs changes.
`THREADS` (default 4) `ROUTE_THREADS` (default 8) and `ECO1_ROUTE_THREADS`
(default 12, the ECO's detailed route) pin the thread counts.

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout
(with its Python module in `$PYTHON_EXE`), Python 3 and GNU make, with the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The flow uses the platform's files in place.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | cycle-accurate reference model |
| tb/ | self-checking testbench and the plain-write macro model |
| constraints/ | SDC by mode; constraints/1ghz/ for the 1 GHz grade, constraints/t4/ for the derivative |
| flow/ | Tcl flow for Yosys and OpenROAD, one file per stage |
| scripts/ | the project's own checks and the layout picture |
| signoff/ | sign-off configuration, locked limits and the pending list |
| views/ | hand-off abstract and timing models, generated by `make views`; views/1ghz/ for the grade, views/t4/ for the derivative |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table and records |
| tests/cases/ | bad inputs that the project's checks must reject |
| eco/ | the RTL, model and testbench changes of release 1.1, as patches |
| designs/ | design descriptions of the ECO's patched sources, the 1 GHz grade and the derivative |
| t4/ | the derivative's RTL and testbench changes, as patches on release 1.1's sources |
| integration/ | the integration trial, a wrapper level that reads only the views |
