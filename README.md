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

Release 1.1 is not signed off. Its layout, the ECO of the release 1.0
database, passes every check of `signoff run signoff/mdp_eco1.toml` but
one of its own goals: setup at SS is +2.0 ps against the goal of +67.5 ps,
at two write_valid endpoints of table 1 behind unsized patch gates on long
wires (runs/eco1.rst). That goal stands in signoff/pending, so the verdict
is SIGNOFF OPEN and no release run was made. What has landed:

- the specification of TABLE_OFF and its review (doc/interface.rst,
  doc/design_review.rst E1 to E12), and the RTL, model and testbench
  changes as patches in eco/, with the new run `test=tableoff`;
- the ECO stages on the routed release 1.0 database (`make eco1-src`,
  `eco1-synth`, `eco1-patch`, `eco1`, `eco1-timing`, `eco1-finish`). The
  patch copies the whole new cone of each endpoint that TABLE_OFF reaches
  (3,409 cells), is repaired before routing on the nets that it touches
  (178 buffers), and is closed after routing by threshold swaps only;
- mode `capture` in both configurations, stand-alone hand-off constraints
  checked by `make check-views`, antenna figures in the abstract, and the
  integration trial (`make integration`, runs/integration.rst);
- the views of release 1.1 in views/, written by `make views` from the ECO's
  layout in the release clone.

## Targets and results

Figures come from the sign-off runs of the release 1.1 clone (runs/eco1.rst,
section Release clone): `signoff run signoff/mdp.toml` on the release 1.0
layout and `signoff run signoff/mdp_eco1.toml` on the ECO's, within `make
signoff` at commit 8d7cb36, and the own scripts of that run.

| Target | Specification | Result | Run |
|---|---|---|---|
| core_clk setup at SS, 0.63 V, 100 C | 1.111 ns, slack >= 0 | 1.0: +77.5 ps in func, mbist and capture, +441 ps in shift; 1.1: +2.0 ps, +441 ps in shift | both sign-offs |
| ECO setup goal | within 10 ps of 1.0 (+67.5 ps) | missed, +2.0 ps (open in signoff/pending) | `signoff run signoff/mdp_eco1.toml` |
| hold at SS, TT and FF | slack >= 0 | +3.0 ps at FF in both releases (1.1 shift +2.95 ps) | both sign-offs |
| uncertainty, OCV, port budgets | 33/8 ps, 5%, 500/611/556 ps | as specified in all four modes; sdc check passes | both sign-offs |
| lookups accepted | 2 per cycle | 2.0 in both releases | bench `test=workload` |
| prediction latency | at most 6 cycles | 4 in both releases | bench `test=workload` |
| TABLE_OFF (release 1.1) | interface description, Table disable | `test=tableoff` and every other run pass on the patched RTL and on the ECO's netlist | bench, gatesim |
| ECO equivalence | netlist equal to the resynthesized patched RTL | equiv 6 of 6 on the routed ECO | `signoff run signoff/mdp_eco1.toml` |
| ECO size | plan: about 100 cells; goal at most 3,700 | 3,587 added (3,409 patch, 178 repair buffers), 2,636 removed, 121 resized in place, 0 moved, 19,815 nets routed again | the same run |
| scan (release 1.1) | one new flop on each of seven chains | chains of 731 or 732 flops, 0 mismatches | scripts/scan_shift_sim.py |
| SLVT share | at most 25% of instances | 1.0: 12.1% of 31,861; 1.1: 14.7% of 32,812 | scripts/vt_share.py |
| outline | frozen die of 17,532 um2 at most | 184.464 x 95.040 um, 17,531 um2, in both releases | sign-off goal, scripts/check_floorplan.tcl |
| routing layers | signals M1 to M7 | M2 to M7 used, none on M8 or M9, in both | sign-off routing |
| static IR drop | 3% at 1.25 x peak | own map 0.92% VDD and 0.90% VSS (1.0), 0.93% and 0.85% (1.1); sign-off 0.93% and 0.94% | flow/ir_map.py, sign-off ir |
| clock | clock-pin slew at most 60 ps | 1.0: 35.1 ps at SS; 1.1: 52.1 ps at SS at a TABLE_OFF flop | `make clock-reports` |
| DRC and LVS | no error beyond a stock block's | clean in both (48,802 and 54,277 stock markers) | both sign-offs |
| MBIST | all macros | 2,561 cycles, a stuck bit in each macro flags its own, in both | scripts/mbist_sim.py |
| mutants caught | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 in both | both sign-offs |
| coverage | 90% lines and branches | 100% and 100% in both | both sign-offs |
| hand-off views | LEF, Liberty, netlist, SPEF, SDC | release 1.1 views with antenna figures; plain SDC for every mode and corner; `rebuilt` passes | `make views check-views`, sign-off rebuilt |

## Release 1.0

Release 1.0 stays as it was signed off, and `make` still rebuilds its
database: rtl/, tb/, model/ and the flow up to build/finish are those of
release 1.0 (RTL frozen at commit 9b0b3e1, release records at commit
022e9a9, runs/release.rst). In the clean clone of the release 1.1 run the
1.0 stages rebuilt build/finish/final.odb byte for byte equal to the
release 1.0 build, and `signoff run signoff/mdp.toml`, now with mode
`capture`, ended SIGNOFF PASS with 27 checks passed, every own script
passing on its netlist and layout (commit 8d7cb36). `make finish` rebuilds
the release 1.0 database alone, and a checkout of commit 022e9a9 gives the
release exactly as it was signed off, views and records included. The outline is a die of 184.464 x 95.040 um
(17,531 um2) around a core of 180.144 x 90.720 um, in both releases.

## Open items

- The ECO misses its setup goal: +2.0 ps at SS against +67.5 ps, at two
  write_valid endpoints of table 1 behind patch gates that drive long
  wires. A post-route resizing of six patch cells reached +75.3 ps on
  estimates, but its route stopped on DRT-1231 at an untouched flop's scan
  enable pin and then did not converge (164 and 821 violations), so it was
  dropped (runs/eco1.rst). The best routed figure was +41.2 ps, on the
  first routed exact patch, which broke the slew limit on 22 pins. Release
  1.1 therefore ends SIGNOFF OPEN and has no release run.
- The ECO's exact patch adds 3,409 cells, and its repair 178 buffers,
  against the plan's estimate of about a hundred. Smaller patches that
  reused release 1.0 nets by random signatures were not equivalent. The
  routed ECO reroutes the nets of every cell within 2 um of a new cell too
  (19,815 nets), which lengthens the signal wiring by 23%.
- flow/eco1_finish.tcl repeats the legalization and neighbour-net steps of
  flow/eco1.tcl. They were not moved into a shared file, since any edit of
  flow/eco1.tcl makes the ECO's route run again.
- The release clone was pulled to later commits three times during its
  passes, and the finish and everything after it were redone in later
  passes of `make signoff` (runs/eco1.rst, section Release clone).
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
- The sweep rule of TABLE_OFF (a table turned off stops its sweeps at once)
  was chosen after the review of the specification and was not reviewed
  again.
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
copy), `eco1-synth`, `eco1-patch`, `eco1`, `eco1-timing` (threshold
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
