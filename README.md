# Lawsonite MDP

The store-distance memory dependence predictor of one core of a 64-core
server processor, in ASAP7 at 900 MHz. For each of up to two loads per cycle
it predicts how far back in the 128-entry store queue the producing store
lies, from an untagged base table and six tagged tables indexed by folded
branch history, and it learns from ordering violations and commit
confirmations. Fourteen 256x32 macros hold the tables. The block has its own
power grid to M9, eight scan chains, clock gating and a March C- memory test.

![Release layout, M3 and M4](runs/layout.png)

## Release 1.1

Release 1.1 is release 1.0 with one functional change made as an ECO on
its routed database: configuration register TABLE_OFF (address 3, one bit a
table) switches a table off, so that a block whose macro fails MBIST in the
field keeps predicting from the tables that remain (doc/interface.rst,
section Table disable). It also adds sign-off mode `capture`, stand-alone
hand-off constraints and an integration trial of the views.

RELEASE_STATUS

## Targets and results

RESULTS_TABLE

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

- The abstract carries no antenna figures. No LEF of the ASAP7 platform
  (cells, SRAM or technology) holds antenna data or rules, so the figures
  would have to be derived outside the kit's views, and `check_lef` still
  rejects an antenna statement as not understood (doc/integration.rst, Not
  established).
- Mutant 8 of the default draw (a bypass clock gate's test enable stuck at 0)
  survives. With `scan_en` high every clock gate passes the clock, but every
  reader of a bypass register follows an access that reloads it, so no port
  shows whether a gate passed the clock in an idle cycle, and the bench may
  not reach inside the design (the mutants run on a flat netlist). Only a
  netlist scan chain shows it, which scripts/scan_shift_sim.py covers
  (doc/verification.rst).
- The ECO adds 807 cells against the plan's estimate of about a hundred,
  because the resynthesized training filter does not keep the nets of the
  release 1.0 netlist (runs/eco1.rst). It reroutes 14,003 nets: those it
  touches and those of every cell within 2 um of a new cell, since the
  router computes pin access only for the nets that it routes.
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
and `ROUTE_THREADS` (default 8) pin the thread counts.

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout,
Python 3 and GNU make, with the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. The flow uses the platform's files in place.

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
