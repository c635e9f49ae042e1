========================
Release 1.1 ECO: TABLE_OFF
========================

Release 1.1 is the routed database of release 1.0 (build/finish/final.odb)
with configuration register TABLE_OFF added as a functional ECO. The RTL,
model and testbench changes are the patches in eco/, which make applies to
a copy under build/eco1/src. The stages are ``make eco1-src``,
``eco1-synth``, ``eco1-patch``, ``eco1`` and ``eco1-finish``.

Finding the patch
=================

No tool computes a functional patch, so flow/eco_patch.py compares the
release 1.0 netlist with the resynthesized patched RTL by simulation. Both
netlists are evaluated on 4,096 random values at the same cut points (ports,
register outputs by name, macro outputs by instance), and each endpoint
(register, clock gate and macro input, output port) whose function changed
is mended in three ways, cheapest first:

#. An endpoint whose new function is its old one gated by a new register or
   its next state takes one AND or OR gate.
#. An old net whose function the change alters, as the values with every
   TABLE_OFF bit at zero show, is replaced by the new function for those of
   its loads that lead only to changed endpoints, so the logic behind it
   keeps its gates.
#. What remains is rebuilt from the new netlist, down to nets that the old
   netlist already carries.

Nets that the random values leave within 24 of a constant are never taken
as equal to another net. The proof that the result is right is sign-off's
``equiv`` check of the final netlist against the resynthesized RTL.

The first form of the RTL change gave a patch of 2,727 cells. Most of it
came from the table side: the lookup mask changed each bank's address
multiplexer, and so the bypass register's input of every bank, whose
exclusive-OR logic was then rebuilt. The change was written again so that
the address keeps its release 1.0 function and only the chip enable, the
read bits and the lane priority see TABLE_OFF, and so that the aging sweep
of a table is stopped from the next value of TABLE_OFF instead of waiting
on it. That gave 1,248 cells, and the three steps above then took the patch
to 804 cells::

    eco_patch: 98 substitutions on 513 pins with 403 cells, 153 endpoints gated with 207 cells, 17 endpoints rebuilt with 180 cells
    eco_patch: 918 endpoints changed, 7 new registers, 804 new cells, 0 endpoints missing in the old netlist, 0 old registers absent from the new netlist

The plan estimated about a hundred cells. The rest comes from the training
filter: a violation without a provider that passes while T0 is off (E1)
changes which messages enter the queue, and the queue's write multiplexers,
whose select the release 1.0 netlist does not carry as a net of its own,
are rebuilt for all 142 bits of an entry. A variant that trained such a
violation as if T0 had provided kept the queue's logic but gave 1,094
cells, because the record fields that it substituted were not nets of the
old netlist either.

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
