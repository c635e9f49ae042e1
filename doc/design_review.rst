=============
Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. A second review of the plan against the
requirements followed (S1 to S4). Each row gives the failing case, its
severity, the fix now in the specification, and the bench run, flow run or
script that covers it. Bench runs are named by their plus-arguments.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - T0 held two entries per word selected by index bit 1, and the macro
       has no write mask. Two loads 8 bytes apart shared a word, and each
       update rewrote the partner half from an old record.
     - serious
     - T0 selects the half with index bit 9. The remaining case, entries 512
       apart, is stated as an outcome.
     - ``test=training``
   * - R2
     - One checkpoint and a one-outcome restore per cycle against two
       branches per cycle. A misprediction in slot 1 after a checkpoint on
       slot 0 lost slot 0's outcome.
     - serious
     - A checkpoint saves the history before slot 0 of its cycle, and a
       restore appends up to two outcomes.
     - ``test=history``
   * - R3
     - The plan let the hash see branches of the lookup's own cycle, which
       the registered history inputs cannot give.
     - serious
     - A lookup in cycle t sees the branches and restores of cycles before
       t only. The restore loop starts at the port registers.
     - ``test=history``, placed timing of the restore loop
   * - R4
     - Registers behind clock gates never saw the synchronous reset, so
       MBIST outputs and records left reset unknown.
     - serious
     - Every gate's enable includes the internal reset. Outputs and record
       registers load zero in the cycle after their valid falls.
     - four-state simulation, gate-level bench from random starts, bench
       check of zero outputs
   * - R5
     - A configuration clear in mid-traffic let writes already in flight
       land in the cleared tables.
     - serious
     - A clear empties the queue, cancels the writes computed in its cycle
       and the aging sweeps, drops messages until it ends, and inverts the
       epoch.
     - ``test=config``
   * - R6
     - ``mbist_en`` fell while the block ran, through an untimed edge, and
       functional traffic mixed with March data.
     - serious
     - ``mbist_en`` changes only in reset. MBIST owns every bank while it is
       high, and the exit reset clears the tables.
     - ``test=mbist``, MBIST simulation on the final netlist, static
       crossing entry
   * - R7
     - About eight bumps on the outline carry about 20 mA each at 1.25
       times peak, and a plain ASAP7 mesh drops about twice the limit.
     - serious
     - M7 dense over the macro row, M8 and M9 straps over nearly their
       whole area, multi-cut vias; IR run on the planned bumps at the trial
       floorplan.
     - IR run at the trial floorplan, ``ir`` check at sign-off
   * - R8
     - With six tagged tables, seven macro pairs and the west strip did not
       fit a core of about 186 um.
     - serious
     - Channel width is derived from its contents, 6 to 12 um, and the
       floorplan must show the row fits at the chosen size.
     - floorplan check script, layout picture
   * - M1
     - Both lanes with one PC collide in every bank and one lane never
       predicts.
     - minor
     - One read serves both lanes when they address the same word.
     - ``test=conflicts``
   * - M2
     - A winner that alternates by cycle always lost on the same lane for a
       loop of two cycles.
     - minor
     - Per bank, the lane that lost the previous conflict wins the next.
     - ``test=conflicts``
   * - M3
     - Under the peak workload both training lanes collide on a bank and the
       queue drops messages.
     - minor
     - The drop rule is stated, and the power workload sends pairs that
       write different banks.
     - ``test=workload`` prints the drop count, ``test=training``
   * - M4
     - The stage 3 budget left out the bank and half-word select, wire and
       OCV.
     - minor
     - The budget is restated in the specification.
     - placed timing of the read path
   * - M5
     - Standard-cell area was underestimated.
     - minor
     - The estimate is raised and replaced by the synthesized figure.
     - cell count at the first synthesis
   * - M6
     - The kit's macro model ORs writes and drives unknown data without chip
       enable, so the project's simulations could not clear or run March C-.
     - minor
     - The project's simulations use a plain-write model.
     - ``test=mbist``, bench checks of unread record fields
   * - M7
     - A checkpoint saved in a restore cycle was undefined.
     - minor
     - Branches and checkpoints in a restore cycle are ignored.
     - ``test=history``
   * - M8
     - A reset bypass in capture left an untimed path from ``core_rst_n``.
     - minor
     - The internal reset is held inactive while ``test_mode`` is high.
     - ``test=testmode``, sign-off crossings and timing in every mode
   * - M9
     - The first accepted cycle after reset and the order of configuration
       against queued training were not stated.
     - minor
     - Both are stated in the interface description.
     - ``test=config``, ``test=reset``
   * - M10
     - The clock mux needs both clocks stopped while ``scan_en`` changes.
     - minor
     - The integration notes ask for an upstream clock controller.
     - scan shift simulation on the final netlist
   * - S1
     - Confirmations raised the provider's confidence whatever the true
       dependence. An independent load trained a false dependence on
       distance 0 that only a clear removed.
     - serious
     - A confirmation carries the distance to the producing store and raises
       confidence only when it equals the prediction. Kind 3 reports a
       commit without a producing store and lowers confidence.
     - ``test=training``
   * - S2
     - Scan could not reach the logic around the macros: read data, tag
       compare and select had no controllable source, and the address logic
       no observation point.
     - serious
     - In test mode each macro is idle and a bypass register that captures
       its inputs stands in for its read data.
     - ``test=testmode``, scan shift simulation
   * - S3
     - Confirmations that change nothing took banks from lookups and filled
       the queue.
     - serious
     - A confirmation or commit without a store that would change no field
       is dropped before the queue and makes no bank request.
     - ``test=training``, ``test=workload``
   * - S4
     - Two clears return the one-bit epoch to its old value, so a record
       from before both is accepted.
     - minor
     - A condition on the core: a clear only when no record from before the
       previous clear is outstanding, and the load queue discards its
       records at this block's reset.
     - integration notes; not testable at the block's ports

Release 1.1 and capture mode
============================

The table disable of release 1.1 and the scan capture mode were reviewed
against the requirements and the specification before the RTL of the change
was written, by working concrete cases through them. A second review read
only the requirements, the interface description and the specification, and
checked the specification of TABLE_OFF against the requirements (E7 to
E12). The fixes are in the specification, the interface description and
the integration notes. When the change was redone as a small patch at pins
that release 1.0 already has, three outcomes moved, and a third review read
the requirements, the plan and the restated interface description, and
worked the restated outcomes and the sweep rule through concrete cases (E13
to E17). E1 and E9 are superseded by E13 and E14.

.. list-table:: Findings on release 1.1 and capture mode
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - With T0 off, a record has no provider unless a tagged table matches.
       The filter dropped every message without a provider, so after a
       clear no tagged table could allocate and the predictor never
       learned.
     - serious
     - While T0 is off, a violation without a provider passes the filter
       and allocates with no provider write, counting every tagged table as
       longer than the provider.
     - ``test=tableoff`` (T0 off from empty tables, violations that must
       allocate)
   * - E2
     - The seven new flops on the nearest chain made it 737 flops long
       against 730 and 731, which fails the floorplan check on chain
       balance and inverts that chain's output polarity.
     - serious
     - One new flop on each of seven chains, so that every chain holds 731
       or 732. The integration notes restate the chain lengths, polarities
       and shift count of release 1.1.
     - scan shift simulation and floorplan check on the ECO netlist
   * - E3
     - With the mask only on the write requests, a violation chose a table
       that was already off in stage 1 and then allocated nowhere, though a
       longer table qualified.
     - minor
     - The stage-1 choice skips tables that are off. A message queued with
       a choice whose table has since been turned off allocates nothing,
       and this is stated as an outcome.
     - ``test=tableoff`` (a table turned off with violations queued)
   * - E4
     - A write registered in the cycle before TABLE_OFF took effect landed
       in the table just turned off, and a clear or reset while a table was
       off emptied it. Both contradicted the stated outcomes that no write
       enters a table that is off and that a table turned on again holds
       what it held.
     - minor
     - The boundary is stated by stage, a write registered before it still
       lands, and the outcome for a table turned on again excepts a clear or
       a reset.
     - ``test=tableoff`` (TABLE_OFF written in each cycle around a training
       write and around a lookup)
   * - E5
     - Capture was timed only at the 10 ns of test mode, though the core's
       clock controller pulses ``core_clk`` at 900 MHz in capture. The setup
       of paths that only test mode uses (the internal reset held inactive,
       the macro bypass) went unchecked.
     - minor
     - Sign-off times mode ``capture``, with ``core_clk`` at 1.111 ns and
       the functional port budgets.
     - whole sign-off in mode ``capture``
   * - E6
     - Masking the training write requests in their own logic added a gate
       to the worst path of release 1.0, from the training queue head to a
       table's write valid.
     - risk
     - The mask acts on an input off that path, beside the clear that
       cancels the registered write requests, and the path keeps its gates.
     - setup at SS in the ECO configuration's sign-off, ECO run record
       (runs/eco1.rst)
   * - E7
     - The write mask was placed where the write requests are registered,
       without saying how a request finds its table. A TABLE_OFF bit
       selected by a field of the head entry would add gates to the path
       from the queue head to the write-valid registers.
     - risk
     - The write requests of stage 2 are registered per bank, so the mask of
       a bank is the fixed TABLE_OFF bit of its table, applied beside the
       clear that cancels the requests. A message with no provider (code 7)
       decodes to no bank. The stage-2 boundary is unchanged.
     - setup at SS in the ECO configuration's sign-off, ECO run record
       (runs/eco1.rst) with the worst path of release 1.0 before and after
   * - E8
     - The interface description said in section Where requests meet that a
       message whose record has no provider is dropped in stage 1, against
       the violation that passes the filter while T0 is off.
     - minor
     - The row excepts, from release 1.1, a violation with the current
       epoch while T0 is off in its stage 1.
     - ``test=tableoff``
   * - E9
     - The aging sweep of a table that is off was said neither to read nor
       to write, which left open whether a take step that follows a read
       made just before the change completes.
     - minor
     - A sweep of a table is stopped, with its pointer at zero, at the end
       of the cycle in which the packet that turns the table off applies,
       so it makes no access once the table is off and no step is left
       waiting. No sweep of the table starts while it is off.
     - ``test=tableoff``
   * - E10
     - Three statements failed at the boundary cycles. Two queued messages
       sharing a bank of a table that is off were said never to write it,
       and a table that is off was said to be left alone and to hold what
       it held, though the writes registered by the end of cycle t+1 still
       land.
     - minor
     - The younger of the two messages writes the bank if its table is on
       when it leaves the queue. The other two statements except the writes
       registered by the end of cycle t+1.
     - ``test=tableoff``
   * - E11
     - The modes table of the specification lacked ``capture``, and the
       specification still said that capture is timed by the functional
       mode.
     - minor
     - Mode ``capture`` is in the modes table, with ``core_clk`` at 1.111
       ns, every path including the bypass registers to the prediction
       registers, and the functional port budgets. The old sentence is
       removed there and in the integration notes.
     - whole sign-off in mode ``capture``, as for E5
   * - E12
     - No deadline was given for the TABLE_OFF write after a reset, so a
       late write let lookups read, and training write, a table that had to
       stay off.
     - minor
     - A packet presented in cycle R+254 or earlier is in force before the
       first lookup that can hit (presented in R+254) and before the first
       violation or confirmation is taken (R+255). The interface description
       and the integration notes state it.
     - ``test=tableoff`` (TABLE_OFF written right after reset)
   * - E13
     - A violation without a provider, taken while T0 is off, is trained as
       if T0 were its provider, so it forms a T0 write request. When T0 is
       turned on before it leaves the queue, entry 0 of T0 takes its
       distance and entry 512 is cleared, also after a clear made while T0
       was off. Two such messages always share bank 0 of T0, so only one
       leaves the queue in a cycle.
     - serious
     - The outcome is stated in full, and T0 is turned on again only with a
       CLEAR on the other lane in the same cycle, which empties the queue.
       The halved drain rate of such violations while T0 is off is stated.
       Keeping no T0 write would need a field of the queue entry at the
       write requests, on the worst path of release 1.0.
     - ``test=tableoff`` (T0 turned on with such violations queued, with and
       without the CLEAR; two such violations at the queue head)
   * - E14
     - The sweep row of the stage boundary let sweep starts in cycle t+1 use
       the new value, while the outcome row kept the sweeps stopped while
       the table is off in force. For a packet that turns a table on, the
       two rows gave opposite outcomes for a start in cycle t+1.
     - serious
     - Every step uses the value in force. The sweeps of a table are held
       stopped, pointer at zero, at the end of every cycle in which it is
       off, and accesses and starts use the new value from cycle t+2.
     - ``test=tableoff`` (a table turned on in each cycle around a sweep
       start)
   * - E15
     - The lane priority is held at its reset value while a table is off,
       but the arbitration rows of the interface description and the
       specification still gave the first conflict after a turn-on to the
       lane that lost the previous one.
     - minor
     - Both rows add that lane 0 wins the first conflict after the table is
       turned on again.
     - ``test=tableoff`` (conflict after a table is turned on again)
   * - E16
     - The specification still stated the three outcomes of the first form
       of the change: no provider write for a violation without provider,
       provider code 7 requesting only its allocation's bank, and the sweeps
       stopped at the end of cycle t+1.
     - minor
     - The specification states the restated outcomes, in its sections on
       bank arbitration, update rules, queue and writes, and aging.
     - ``test=tableoff``
   * - E17
     - The row on two queued messages sharing a bank of T0 read as if the
       zero T0 index were a condition, though every such record holds it.
     - wording
     - The row says that such a record always holds T0 index 0.
     - none needed

Release 1.2, the 1 GHz speed grade
==================================

The plan of the 1 GHz grade was reviewed against the requirements, the
limits of both grades and the parts of the flow that it reuses, by working
the first builds of the grade through them. The grade's limits are no
looser than those of the 900 MHz grade. The release run of release 1.2
(runs/1ghz.rst, section Release run) shows every row closed.

.. list-table:: Findings on the 1 GHz grade
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The placement stage places the edge pins again over the logic that
       they feed, so in the grade's first placed run ``lkp0_pc`` and the
       scan outputs would move and the block would no longer fit the core
       tile of release 1.1. No limit compares pins.
     - serious
     - The floorplan reads every pin shape from the abstract of release 1.1
       (views/mdp.lef) and fixes it before placement
       (``place_pins_from_lef`` in flow/checks.tcl), and the pin placement
       by edge does not run for the grade. The [frozen] table of
       signoff/mdp_1ghz.toml starts from the final database of release 1.1
       and keeps ports, pins, pin order and outline.
     - frozen check of signoff/mdp_1ghz.toml: passes in SIGNOFF PASS of
       the grade (commit 5ffd09e and the release run of d18aeb2), and
       fails on the grade's layout with
       ``lkp0_valid`` moved (``make 1ghz-frozen-bad``); make
       1ghz-floorplan-check finds the floorplan equal to release 1.1's
   * - G2
     - The shared scripts carried the period of release 1.0. Synthesis and
       the core clock constraints set 1,111 ps and the budgets of 500, 611
       and 556 ps, and the IR map took 1.8 mW per macro. The stamps of
       release 1.0 took every constraint file by wildcard, so adding the
       grade's files alone would change the floorplan, placement and clock
       tree stamps of release 1.0.
     - serious
     - The period, the port budgets, the macro power and the grade's
       settings are variables with the values of release 1.0 as defaults
       (flow/settings.tcl, constraints/mdp_core_clk.sdc). The grade's
       values are in constraints/1ghz/ and flow/1ghz/, and the stamps name
       their constraint files one by one (SDC list of the Makefile).
     - the release run of commit d18aeb2 rebuilt the final databases of
       releases 1.0 and 1.1 byte for byte, as a copy of commit dc2299c had
       done for every stage of release 1.0
   * - G3
     - A Liberty model of the grade named views/mdp_1ghz_func_ss.lib would
       match the [[rebuilt]] pattern views/mdp_*.lib of release 1.1, which
       the build of release 1.1 never writes, so the sign-off of release
       1.1 would fail.
     - minor
     - The grade's views are in views/1ghz/ under the file names of
       release 1.1, and the grade's configuration has its own [[rebuilt]]
       entries, which the patterns of release 1.1 do not match.
     - rebuilt checks of both configurations, which passed in the release
       run of commit d18aeb2 with views/ and views/1ghz/ in place

Power recovery plan for the 1 GHz grade
=======================================

A plan to take power out of the 1 GHz grade was reviewed against the
requirements, the plan, the SRAM wrapper, the clock gate, the clock tree
script, the SRAM's Liberty model and the run records. It would have gated
each macro clock with the macro's access, loaded the test bypass registers
only in test mode, and cut hold buffers and clock tree, for at least 10%
less power than release 1.2 (at most 52.0 mW). The plan was withdrawn on
P1 and nothing was built. P2 to P4 are kept as facts for any later power
work, and the power composition is stated in the integration notes (section
Power).

.. list-table:: Findings on the power recovery plan
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The own IR map puts 29.29 mW in the macros at 1.8 mW a macro and 1.25
       times the workload, which is a mean access rate of 93%. Gating each
       macro clock with its access therefore saves at most about 2.6 mW of
       the 5.8 mW needed, and that saving rests on the SRAM model. The rest
       would be 17% of the logic's 18 mW, and the plan named no means of
       reaching it. The accesses cannot be cut either, since the bench fixes
       every bank's enable cycle by cycle.
     - serious
     - The plan is withdrawn. The power composition of release 1.2 is
       stated in the integration notes for the next power budget.
     - none, nothing was built
   * - P2
     - Loading the bypass registers only in test mode (gate enable ``ce``
       and ``test_mode``, test enable ``scan_en``) holds their gate's output
       constant in func and mbist, so the scan inputs behind them have no
       launching clock. An earlier form of the bypass failed in the same way
       and was fixed by enabling its gate on ``ce`` alone (run record
       Placement). A macro gate enabled by ``ce`` and not ``test_mode``
       would also stop the macro clock in capture.
     - serious
     - The bypass gate stays enabled on ``ce``. A macro gate would be
       enabled by ``ce`` or ``test_mode``.
     - none, the plan was withdrawn
   * - P3
     - The clock tree script takes the clock root from the first macro's
       ``clk`` net and hangs every macro on a copy of a tree buffer. Behind
       a gate it finds no register leaves and stops, or bypasses the gate.
       The macros are clocked one level ahead of the registers on purpose,
       and the read paths rely on that.
     - serious
     - A gated macro clock would keep release 1.2's arrival at each macro
       pin, in a step of its own outside the stamps of the earlier
       releases.
     - none, the plan was withdrawn
   * - P4
     - The clock gate maps to ``ICGx1``, which drives the 25 fF ``clk`` pin
       of a macro with a slew of about 146 ps at TT and 290 ps at SS,
       against the limit of 60 ps.
     - serious
     - A gate would be followed by a clock buffer of the tree's strength.
     - none, the plan was withdrawn

Release 1.3, the derivative with four tagged tables
===================================================

The plan of the derivative was reviewed against the requirements, the RTL
package and units, the ECO patches, the bench and SRAM model, the shared
sign-off configuration, the floorplan and check scripts, the MBIST
simulation and the run records. The RTL follows ``NUM_TAGGED`` throughout,
and the faults lay in the files around it. The history lengths (4, 13, 40
and 128), the bumps, the pin counts per edge, the cell ceiling of 48,000
and the stamps of releases 1.0 to 1.2 were worked through and found sound.

.. list-table:: Findings on the derivative with four tagged tables
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The bench's SRAM model has 14 banks, and the bench compares that
       count with ``NUM_BANKS`` before every test, so at ten banks every
       bench run fails, on the RTL and on both netlists. Sign-off took the
       unpatched model from the shared configuration.
     - serious
     - The derivative's bench patch sets the bank count of the model's copy
       to 10, and the derivative's configuration names that copy
       (build/t4/src/tb/models/fakeram7_256x32.sv).
     - ``signoff run signoff/mdp_t4.toml --only bench``: pass, all 12 runs (runs/t4.rst)
   * - D2
     - The TABLE_OFF cases of release 1.1 compare masks with seven-bit
       literals and loop over seven tables. With five tables the T0-off
       case fails, and the passes for tables 5 and 6 turn nothing off.
     - serious
     - The bench patch writes these masks ``NUM_TABLES`` bits wide and loops
       over the tables that exist, turning each off once.
     - ``+test=tableoff`` on the derivative's copy of the bench:
       pass, 3,361 predictions compared. With only the bank count patched
       it failed at cycle 336 on the T0-off case
   * - D3
     - signoff/mdp.common.toml, which every configuration includes, allowed
       bits 173 to 175 of ``trn*_record`` as unread inputs and put the
       supply sources at release 1.0's bumps. At four tables the unread
       bits are 127 to 129, so the names match nothing and ``structure``
       fails, and the sources lie off the derivative's die.
     - serious
     - signoff/mdp.common.toml keeps the part that does not depend on the
       size. signoff/mdp.tables6.toml (releases 1.0 to 1.2) and
       signoff/mdp.tables4.toml (release 1.3) hold the rest. The latter
       allows bits 127 to 129, puts the sources at the derivative's bumps
       and names the ten-bank model. ``make t4-sources`` compares its
       sources with the bumps that the power grid stage placed.
     - ``signoff run signoff/mdp_t4.toml``: structure and ir pass.
       Releases 1.0 to 1.2 with the split files: structure, ir and macros
       pass, sign-off drop 0.93%, 0.93% and 1.00% as before.
       ``make t4-sources``: pass, and fails on one point moved by 10 nm
   * - D4
     - The MBIST simulation assumed seven tables by default and shared that
       argument with the four-state simulation, so on the derivative it
       looked for the macros of tables 5 and 6 and for bits 10 to 13 of a
       ten-bit ``mbist_fail``.
     - minor
     - The MBIST simulation takes its banks from the macro instances of the
       netlist.
     - MBIST simulation on the final netlists: 10 macros on the
       derivative and 14 on the other releases, 2,561 cycles on each, and a
       netlist with two macros taken out fails
   * - D5
     - The bench checks the record layout at six and five tables only, so a
       wrong offset at four tables would pass. The wrapper of the
       integration trial is sized for six tables.
     - risk
     - The bench patch adds a layout check at four tables with the figures
       of the interface description (``RECORD_W`` 162). The integration
       trial of the derivative uses a wrapper of its widths.
     - bench at four tables: pass, and an expected offset of 128 for the
       alternate's confidence fails it. Integration trial on views/t4/:
       pass at SS, TT and FF

The review also noted that the plan left all the width beside the five
pairs, about 33 um, to the west strip, while the channels can take at most
about 23 um of it within the floorplan check's bounds. The derivative's
floorplan splits that width between the west strip and an east strip
(``east_strip_share`` 0.5 in flow/t4/settings.tcl), so that the macro row
stands centred under the north and south edges, whose pins serve every
table alike. The channels keep the 7.78 um derived from the largest
table's logic, as in release 1.0. ``make t4-floorplan`` gives a west strip
of 17.06 um and an east strip of 16.42 um.

Two faults turned up in the derivative's own runs, outside the review.

.. list-table:: Findings in the derivative's runs
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D6
     - The aging test climbs eight loads through every tagged table and then
       adds two violations a load, sized so that the 64th violation starts
       a sweep at AGING 6. At four tagged tables the climb takes 32
       violations, the total stops at 48 and the test fails on "the sweep
       starts".
     - serious
     - The bench patch gives each load 8 - ``NUM_TAGGED`` further
       violations, two at six tables and four at four, so the sweep starts
       at the 64th at either size.
     - ``+test=aging`` on the derivative's copy, and on release 1.1's
       sources with the same hunk (48 useful counters lowered per sweep,
       as with the locked bench)
   * - D7
     - The flow times ``scan_en`` against ``core_clk`` from a zero input
       delay, which no sign-off mode does. In the first routed attempt,
       setup repair at global route took 22 buffers out of the scan-enable
       tree for that check, and one net of 168 scan-enable loads reached
       0.82 ns of slew after routing (225 pins over the limit, electrical
       fails).
     - serious
     - The derivative's flow constraints (constraints/t4/mdp_flow.sdc) drop
       the setup check from ``scan_en``, and keep its hold check. Nothing in
       the flow then bounds the scan-enable network's delay, and repair for
       slew builds it as a chain of buffers; flow/scan_en_report.tcl holds
       it on the final layout to the time that the integration notes give
       (section Scan).
     - second attempt: the largest scan-enable net has 20 loads, and
       electrical passes (runs/t4.rst)
