# Lawsonite MDP

The store-distance memory dependence predictor of one core of a 64-core
server processor, in ASAP7 at 900 MHz. For each of up to two loads per cycle
it predicts how far back in the 128-entry store queue the producing store
lies, from an untagged base table and six tagged tables indexed by folded
branch history, and it learns from ordering violations and commit
confirmations. Fourteen 256x32 macros hold the tables. The block has its own
power grid to M9, eight scan chains, clock gating and a March C- memory test.

![Release 1.0 layout, M3 and M4](runs/layout.png)

## Release 1.1

Release 1.1 is release 1.0 with one functional change made as an ECO on
its routed database: configuration register TABLE_OFF (address 3, one bit a
table) switches a table off, so that a block whose macro fails MBIST in the
field keeps predicting from the tables that remain (doc/interface.rst,
section Table disable). It also adds sign-off mode `capture`, stand-alone
hand-off constraints and an integration trial of the views.

Release 1.1 is not signed off. What has landed:

- the specification of TABLE_OFF and its review (doc/interface.rst,
  doc/design_review.rst E1 to E12), and the RTL, model and testbench
  changes as patches in eco/. `signoff run signoff/mdp_eco1.toml --only
  lock,design,bench,coverage,mutants` passes on the patched sources, with
  the new run `test=tableoff`;
- the ECO stages on the routed release 1.0 database. Their patch copies the
  whole new cone of each endpoint that TABLE_OFF reaches, 3,409 cells, and
  on the placed patch `signoff run --only equiv,structure` passes;
- mode `capture` in both configurations. On the release 1.0 layout
  `signoff run signoff/mdp.toml --only lock,timing,crossings` passes in
  every mode, capture included (setup +77.5 ps, hold +3.0 ps at FF);
- stand-alone hand-off constraints, checked by `make check-views`, and the
  integration trial (`make integration`, runs/integration.rst).

The routed layout of the exact patch, its sign-off, the views of release
1.1, the own scripts on its netlist and the release run were not done.
Two earlier, smaller patches were routed clean but were not equivalent
(runs/eco1.rst). Each open check stands in signoff/pending. The committed
views are still those of release 1.0.

## Targets and results

Figures come from the runs named in each row. Release 1.0 figures are
those of its release run (runs/release.rst) unless the row says otherwise.

| Target | Specification | Result | Run |
|---|---|---|---|
| core_clk setup at SS, 0.63 V, 100 C | 1.111 ns, slack >= 0 | 1.0: +77.5 ps func, mbist and capture, +441 ps shift; 1.1: not routed | 1.0 layout, `signoff run --only lock,timing,crossings` (release 1.1 commits) |
| hold at SS, TT and FF | slack >= 0 | 1.0: +3.0 ps at FF in every mode, capture included | the same run |
| uncertainty, OCV, port budgets | 33/8 ps, 5%, 500/611/556 ps | as specified in all four modes; sdc check passes | the same run |
| lookups accepted | 2 per cycle | 2.0 in both releases | bench `test=workload` |
| prediction latency | at most 6 cycles | 4 in both releases | bench `test=workload` |
| TABLE_OFF (release 1.1) | interface description, Table disable | `test=tableoff` and every other run pass on the patched RTL | `signoff run signoff/mdp_eco1.toml --only lock,design,bench,coverage,mutants` |
| ECO equivalence | netlist equal to the resynthesized patched RTL | equiv 6 of 6 and structure 7 of 7 on the placed patch; not run on a routed one | runs/eco1.rst |
| ECO size | plan: about 100 cells | 3,409 cells added, 2,636 removed (exact patch, placed) | runs/eco1.rst |
| scan (release 1.1) | one new flop on each of seven chains | 731 or 732 flops a chain on the placed patch | flow/eco1.tcl log |
| SLVT share | at most 25% of instances | 1.0: 12.1% of 31,861 | scripts/vt_share.py, release 1.0 |
| outline | frozen die of 17,532 um2 at most | 184.464 x 95.040 um, 17,531 um2, in both releases | sign-off goal, scripts/check_floorplan.tcl |
| routing layers | signals M1 to M7 | 1.0: M2 to M7 used, none on M8 or M9 | release 1.0 |
| static IR drop | 3% at 1.25 x peak | 1.0: own map 0.92% VDD and 0.90% VSS; sign-off 0.93% VDD at peak (limit 2.4%) | release 1.0 |
| DRC and LVS | no error beyond a stock block's | 1.0: clean (48,802 stock markers in 18 rules) | release 1.0 |
| MBIST | all macros | 1.0: 2,561 cycles, a stuck bit in each macro flags its own | release 1.0 |
| mutants caught | 85% of 30, 70% of 20 | 1.0 and 1.1 sources: 29 of 30, 20 of 20 | `make ci` |
| coverage | 90% lines and branches | 100% and 100% in both | `make ci` |
| hand-off views | LEF, Liberty, netlist, SPEF, SDC | release 1.0 views; plain SDC for every mode and corner, checked | `make views check-views` on the release 1.0 build |

## Release 1.0

Release 1.0 stays as it was signed off, and `make` still rebuilds its
database: rtl/, tb/, model/ and the flow up to build/finish are those of
release 1.0 (RTL frozen at commit 9b0b3e1, release records at commit
022e9a9, runs/release.rst). In the clean clone of the release 1.1 run the
1.0 stages rebuilt build/finish/final.odb byte for byte equal to the
release 1.0 build. `signoff/mdp.toml` is its sign-off configuration, now
with mode `capture` too. The outline is a die of 184.464 x 95.040 um
(17,531 um2) around a core of 180.144 x 90.720 um, in both releases.

## Open items

- The abstract's antenna figures are derived from the kit's cell layouts,
  since no LEF of the ASAP7 platform (cells, SRAM or technology) holds
  antenna data or rules. No antenna check has judged them, and a macro pin
  on a port's net would add nothing (none does on either layout). They were
  made and checked by `make check-views` on a copy of the release 1.0
  layout, not yet in a full build, and the abstract in views/ has not been
  written again with them (Integration notes, section Pins).
- Mutant 8 of the default draw (a bypass clock gate's test enable stuck at 0)
  survives. With `scan_en` high every clock gate passes the clock, but every
  reader of a bypass register follows an access that reloads it, so no port
  shows whether a gate passed the clock in an idle cycle, and the bench may
  not reach inside the design (the mutants run on a flat netlist). Only a
  netlist scan chain shows it, which scripts/scan_shift_sim.py covers
  (doc/verification.rst).
- The ECO's exact patch adds 3,409 cells against the plan's estimate of
  about a hundred. Smaller patches that reused release 1.0 nets by random
  signatures were not equivalent (runs/eco1.rst). The routed ECO reroutes
  the nets of every cell within 2 um of a new cell too, since the router
  computes pin access only for the nets that it routes (14,003 nets on the
  routed 811-cell attempt).
- The routed layout of the exact patch, its sign-off, the release 1.1 views
  and the own scripts on the ECO's netlist are still to be done
  (signoff/pending).
- The whole sign-off of release 1.0 with mode `capture` ran as `--only
  lock,timing,crossings` on its layout; the clean-clone `make signoff` of
  this release rebuilt the release 1.0 database byte for byte but stopped
  in the ECO stage before its sign-off runs.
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
copy), `eco1-synth`, `eco1-patch`, `eco1` and `eco1-finish`, with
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
