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

The routed layout of this patch was not built in this session, so no
sign-off of it, no timing and no own script on it exists yet. That is listed
in signoff/pending.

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
four times the cells, and its goal in signoff/mdp_eco1.toml is the patch as
computed before layout (3,409 cells, at most 3,500).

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
on the free-running clock, and takes that flop's clock leaf. The wires of
every touched net are taken up and the design is routed again.

Two routes stopped in their third pass with DRT-1231 on the D pin of a
queue entry flop whose net the patch had not touched, beside a new cell::

    [ERROR DRT-1231] Pin u_train.g_entry\[1\].entry\[3\]$_DFF_P_/D does not have access point

The router computes pin access only for the pins of the nets that it
routes, so an untouched net that it later rips up can have none. The padding
around new cells did not help. The nets of every cell within 2 um of a new
cell are now routed again too, and a stop on DRT-1231 takes up the nets
around the named pin and routes again, twice at most.

Results of the routed attempts
------------------------------

The routed layouts were those of the 811-cell patches, which were not
equivalent, so only their layout figures say anything. With the nets beside
the new cells routed again, the route of the placed patch took 57 min at
eight threads and ended clean (``eco1: 0 router violations``), and the
start's worst setup path kept its 15 cells. The first ``make
clock-reports`` on that layout measured 60.3 ps at TT at the clock pin of
the T0 bit of TABLE_OFF, in shift and capture, against the 60 ps limit,
since its leaf drives one more sink. flow/eco1_finish.tcl moves the seven
leaf buffers that took a new flop to their SLVT twins, with the same
footprint and pins, and a trial finish then measured 58.9 ps there.

Not run: the routed layout of the exact patch, its sign-off in every mode
and corner, the views of release 1.1, the own scripts on the ECO's final
netlist, and the whole ``make signoff`` of release 1.1 from a clean clone.
