# Lawsonite MDP

The store-distance memory dependence predictor of one core of a 64-core
server processor, in ASAP7 at 900 MHz. For each of up to two loads per cycle
it predicts how far back in the 128-entry store queue the producing store
lies, from an untagged base table and six tagged tables indexed by folded
branch history, and it learns from ordering violations and commit
confirmations. Fourteen 256x32 macros hold the tables. The block has its own
power grid to M9, eight scan chains, clock gating and a March C- memory test.

![Release 1.0 layout, M3 and M4](runs/layout.png)

![Release 1.1 layout, M3 and M4](runs/layout_eco1.png)

## Release 1.1

Release 1.1 is release 1.0 with one functional change made as an ECO on
its routed database: configuration register TABLE_OFF (address 3, one bit a
table) switches a table off, so that a block whose macro fails MBIST in the
field keeps predicting from the tables that remain (doc/interface.rst,
section Table disable). It also adds sign-off mode `capture`, stand-alone
hand-off constraints and an integration trial of the views.

Release 1.1 is not signed off: one goal of the ECO is missed. The ECO is a
directed patch of 194 cells at pins that release 1.0 already has, proved
equal to the resynthesized patched RTL before routing, and routed in the
router's incremental mode, in which the nets of release 1.0 keep their
wires and only the patch's nets and the nets over its pins are routed. In
the release run (`make signoff` in a clean clone of commit e9e2867, see
Targets and results), both configurations passed every check except the
ECO's goal for signal wire: 2.528e5 um against at most 252,365 um (release
1.0 plus 2%). The patch's own nets need 5,356 um more than the nets that
they replace, which is more than the 2% on its own, while the nets of
release 1.0 grew by 34 um (runs/eco1.rst). That goal is the one row of
signoff/pending, and `signoff run signoff/mdp_eco1.toml --release` on the
release run's build ended SIGNOFF FAIL on it alone, with 30 checks passed.
What has landed:

- the specification of TABLE_OFF with three outcomes restated for the mask
  positions, and its third review (doc/interface.rst, doc/design_review.rst
  E13 to E17), with the RTL, model and testbench changes as patches in eco/;
- the ECO stages on the routed release 1.0 database (`make eco1-src`,
  `eco1-synth`, `eco1-patch`, `eco1-proof`, `eco1`, `eco1-timing`,
  `eco1-finish`): flow/eco1_patch.tcl inserts the masks by query,
  `eco1-proof` runs equiv and rtl on the placed patch, flow/eco1_route.py
  routes in the router's incremental mode, and flow/eco1_count.py counts
  what changed against release 1.0;
- the views of the ECO's final database in views/, and integration notes
  that describe them.

## Targets and results

Figures come from the release run of release 1.1: `make signoff
THREADS=4 ROUTE_THREADS=8 ECO1_ROUTE_THREADS=12 SIGNOFF_FLAGS=--record` in a
clean clone of commit e9e2867 with an empty build folder and an empty HOME,
which rebuilt release 1.0 and then the ECO, and ran both configurations'
sign-off and the project's own scripts on both layouts (runs/eco1.rst,
section Release run).

| Target | Specification | Result | Run |
|---|---|---|---|
| core_clk setup at SS, 0.63 V, 100 C | 1.111 ns, slack >= 0 | 1.0: +77.5 ps in func, mbist and capture, +441 ps in shift; 1.1: +76.9 ps, +441 ps in shift | both sign-offs |
| ECO goals | setup within 10 ps of 1.0 (+67.5 ps); at most 300 cells added, 20 removed, 1,500 nets routed again; wire within 2% of 1.0 | setup +76.9 ps; 194 added, 1 removed, 877 nets; wire 2.528e5 um, missed (at most 252,365, open in signoff/pending) | `signoff run signoff/mdp_eco1.toml` |
| hold at SS, TT and FF | slack >= 0 | 1.0: +3.0 ps at FF; 1.1: +2.8 ps at FF (func and shift) | both sign-offs |
| uncertainty, OCV, port budgets | 33/8 ps, 5%, 500/611/556 ps | as specified in all four modes; sdc check passes | both sign-offs |
| lookups accepted | 2 per cycle | 2.0 in both releases | bench `test=workload` |
| prediction latency | at most 6 cycles | 4 in both releases | bench `test=workload` |
| TABLE_OFF (release 1.1) | interface description, Table disable | `test=tableoff` and every other run pass on the patched RTL and on the ECO's netlist | bench, gatesim |
| ECO equivalence | netlist equal to the resynthesized patched RTL | equiv and rtl 6 of 6 on the placed patch before routing and on the routed ECO | `make eco1-proof`, `signoff run signoff/mdp_eco1.toml` |
| ECO size | plan: about 100 cells | 194 added (7 flops, 167 patch gates, 20 repair buffers), 1 removed, 36 resized in place, 0 moved | the same run |
| scan (release 1.1) | one new flop on each of seven chains | chains of 731 or 732 flops, every chain shifts through | scripts/scan_shift_sim.py |
| SLVT share | at most 25% of instances | 1.0: 12.1% of 31,861; 1.1: 12.2% of 32,054 | scripts/vt_share.py |
| outline | frozen die of 17,532 um2 at most | 184.464 x 95.040 um, 17,531 um2, in both releases | sign-off goal, scripts/check_floorplan.tcl |
| routing layers | signals M1 to M7 | M2 to M7 used, none on M8 or M9, in both | sign-off routing |
| static IR drop | 3% at 1.25 x peak | own map 0.92% VDD and 0.90% VSS in both; sign-off 0.93% on VDD in both | flow/ir_map.py, sign-off ir |
| clock | clock-pin slew at most 60 ps | 1.0: 35.1 ps at SS; 1.1: 53.1 ps at SS, at the clock pin of a TABLE_OFF flop | `make clock-reports` |
| DRC and LVS | no error beyond a stock block's | clean in both releases (router markers 0) | both sign-offs |
| MBIST | all macros | 2,561 cycles in both, a stuck bit in each macro flags its own | scripts/mbist_sim.py |
| mutants caught | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 in both | both sign-offs |
| coverage | 90% lines and branches | 100% and 100% in both | both sign-offs |
| hand-off views | LEF, Liberty, netlist, SPEF, SDC | views of the ECO's final database with antenna figures; plain SDC for every mode and corner | `make views` |

## Release 1.0

Release 1.0 stays as it was signed off, and `make` still rebuilds its
database: rtl/, tb/, model/ and the flow up to build/finish are those of
release 1.0 (RTL frozen at commit 9b0b3e1, release records at commit
022e9a9, runs/release.rst). In the release run of release 1.1 (commit
e9e2867) the 1.0 stages rebuilt build/finish/final.odb byte for byte equal
to the working build's, and `signoff run signoff/mdp.toml`, now with mode
`capture`, ended SIGNOFF PASS with 27 checks passed, every own script
passing on its netlist and layout. `make finish` rebuilds the release 1.0
database alone, and a checkout of commit 022e9a9 gives the release exactly
as it was signed off, views and records included. The outline is a die of 184.464 x 95.040 um
(17,531 um2) around a core of 180.144 x 90.720 um, in both releases.

## Open items

- Release 1.1 misses its signal wire goal: 2.528e5 um against at most
  252,365 um (release 1.0 plus 2%). The patch's own nets are 5,356 um longer
  than the nets that they replace, which alone exceeds the 2%, so no route of
  this patch meets the goal; the nets of release 1.0 grew by 34 um. This is
  the third routing method: the first form (a cone-copy patch) reached
  305,500 um, and the held-wire route 253,435 um with markers that failed
  routing and drc.
- The incremental route changes the wires of 162 nets of release 1.0 that
  it was not asked to route, 87 of them clock nets with the tree's root
  among them, where it clears markers in its later iterations. Setting
  their wire type FIXED changed nothing in the installed router. The
  sign-off's clocks and frozen checks pass on the result (runs/eco1.rst).
- The route stopped once with DRT-1231 on an untouched pin beside a new
  gate, which the stage mends by routing that pin's net again
  (flow/eco1_access_pins.txt). The cause in the router is read from its
  source and not traced further.
- scripts/check_floorplan.tcl counts scan flops by the x1 scan master, so
  on the release 1.1 layout it reports 5,842 scan flops and does not check
  the seven TABLE_OFF flops, which the patch's repair sized to SDFHx2 and
  SDFHx3, for a chain. Its chain walk does pass through them (chains of 731
  and 732), and scripts/scan_shift_sim.py shifts through every chain.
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
configurations (signoff/mdp.toml for release 1.0 and signoff/mdp_eco1.toml
for the ECO's patched sources), the flow through placement (which stops on
an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an open supply pin), the floorplan check and its planted faults,
and `signoff run --early` on the placed database.

`make signoff` rebuilds release 1.0 to the GDS, then the ECO of release
1.1 on its database, builds and checks the views of the ECO's layout, and
runs the whole sign-off of both configurations with the project's own
scripts on both final netlists and layouts. The stages of release 1.0 are
`make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco` and
`finish`; those of the ECO are `eco1-src` (the patches of eco/ applied to a
copy), `eco1-synth`, `eco1-patch` (the directed patch), `eco1-proof` (equiv and rtl on the placed patch), `eco1` (the route of what changed), `eco1-timing` (threshold
swaps on the extracted routed ECO) and `eco1-finish`, with
`eco1-frozen` to write the configuration's [frozen] exceptions from the ECO's
cell lists. Other targets are `gds`, `clock-reports` and `ir` (with
`LAYOUT=build/eco1/finish` for the ECO), `views` (with `VIEW_SRC`),
`check-views`, `check-views-bad`, `integration` and `integration-bad`,
`pin-table` and `picture`. Every stage saves a database under `build/` and
reruns only when the content of its inputs changes. `THREADS` (default 4)
`ROUTE_THREADS` (default 8) and `ECO1_ROUTE_THREADS` (default 12, the
ECO's detailed route) pin the thread counts.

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
| constraints/ | SDC by mode |
| flow/ | Tcl flow for Yosys and OpenROAD, one file per stage |
| scripts/ | the project's own checks and the layout picture |
| signoff/ | sign-off configuration, locked limits and the pending list |
| views/ | hand-off abstract and timing models, generated by `make views` |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table and records |
| tests/cases/ | bad inputs that the project's checks must reject |
| eco/ | the RTL, model and testbench changes of release 1.1, as patches |
| designs/ | design description of the ECO's patched sources |
| integration/ | the integration trial, a wrapper level that reads only the views |
