.. ----------------------------------------------------------------------------
.. README.rst : functional changes after netlist freeze
.. ----------------------------------------------------------------------------

==================
Djembe-PTW changes
==================

1. Revisions
============

Each revision after the base is one patch of its RTL and testbench changes,
for ``patch -p1`` from the project's root. The base sources are never
changed by a revision, so that make still rebuilds the base's routed
database from them. The revisions are listed below.

=========  =====================  ==============================================
Revision   Patch                  Change
=========  =====================  ==============================================
eco1       ``eco1.patch``         merge by 2 MB region (specification 14.2)
eco2       ``eco2.patch``         no fill after invalidation (specification 14.3)
=========  =====================  ==============================================

Eco1 also has ``eco1.splice``, which names the kept nets that carry its
change (section 3).

Both revisions start independently from the base's released database,
which is the routed base after its clock repair (``7_clock_repair``).
Macros, clock tree, power grid, pins and outline stay as they are, and each
revision adds or moves at most 300 cells.

2. Flow of a revision
=====================

A revision is built by the make targets below, in this order. N stands for
the revision, 1 or 2, and every output lies under ``build/ecoN``. A target
first runs the steps before it whose inputs have changed.

=========================  ====================================================
Make target                Step
=========================  ====================================================
``ecoN-source``            copy ``rtl/``, ``tb/`` and ``design.json`` to
                           ``build/ecoN/source``, apply the patch to the copy
                           and write ``build/ecoN/design.json`` with the
                           copy's paths
``ecoN-synth``             synthesize the patched copy with the base's script
                           and settings
``ecoN-edit``              copy the routed base, then find the edit with
                           ``flow/eco_cones.py`` and write it as an odb script
``ecoN-layout``            apply the edit to the copy of the base with
                           ``flow/eco_layout.tcl``, route, fill and write the
                           GDS
``ecoN-equivalence``       prove the routed netlist equal to the patched RTL,
                           with the revision's synthesis as the guide and its
                           registers under the base's names
``ecoN-supply``            compare the supply wiring with the base's
``ecoN-frozen``            compare the frozen table of the layout with the
                           committed one
``function-ecoN``          sign-off groups lock, design, bench, coverage and
                           mutants on the patched sources
``ecoN-units``             synthesize the patched copy with hierarchy kept, to
                           count cells by unit against ``make units``
``ecoN-resized``           the worst setup path at SS and hold path at FF
                           through each resized cell, on the parasitics of the
                           revision's last sign-off run
=========================  ====================================================

``flow/eco_cones.py`` compares the netlist of the routed base with the new
synthesis by SAT sweeping, with ``scan_en`` at 0. Registers are paired by
name. A register of the new netlist whose name differs from one base
register only in the form that synthesis appends (such as
``$_SDFFE_PP0P_``) stands for that register. A clock gate whose inputs are
the nets of another gate is a copy made by a clock repair, and the new
netlist gets a twin of its original under the copy's name, so that the
copy's enable is compared and edited with the original's. Every register input,
clock-gate enable, macro input and output port whose function differs or
stays unproved is a changed point.

The edit is taken from the change, in two parts. The splices of section 3
come first. The changed points that they leave are then rectified cone by
cone: for each point the script rewires base pins to existing nets where
the proof allows, and otherwise copies the new netlist's cone. A copied cell
takes a free spare gate of the same cell, in any threshold flavour, within
20 um (Manhattan distance) of its estimated place. Cells left without loads
are removed, and registers that only the new netlist has are added. The
edited netlist is then proved equal to the new one, register by register.
Points that still differ are copied whole and the search is repeated, and
the step fails if they still differ after four attempts. Where a redriven
base net would read itself through a copied cone, the edited netlist has a
combinational loop. The script then keeps the gates of the base nets on that
loop, clones their new function instead, and searches again.

``flow/eco_layout.tcl`` legalizes only the new cells and holds every base
cell in place. A new register joins the nearest clock leaf of its clock
root (by the leaf's nearest register) that, with the register on it, keeps
at most 24 sinks (the base's largest leaf, the tree's cluster size) and a
slew of at most 50 ps, the 55 ps clock-path limit less 5 ps for the leaf's
new route. The slew is estimated from placement and corrected by the
difference between the leaf's extracted slew and its estimate before the
edit; the twelve nearest leaves are tried, and the step fails if none
fits. The register is spliced into the scan chain ahead of the
nearest register of the same clock. The wires of every net whose pins
changed are dropped and routed again. Timing repair may size and buffer the
new cells, while base cells on the changed nets may only change their
threshold voltage. The step reports the base cells that left their place
after each stage, and the cells added, removed, moved and resized against
the base.

3. Splices
==========

The merge decision of eco1 reaches most of the slot table, the replay queue
and the walker within one cycle, so 2,840 register inputs change when only
the merge vector does. Rectified cone by cone, each of those was matched
against a new mapping of the same logic, and the edit grew with the mapping
(277 cells for release 1.1, and 262 to 3,221 for forms of the review fixes,
``doc/design_review.rst`` section 3). A change inside combinational logic is
therefore written at kept nets (``(* keep *)``), and ``ecoN.splice`` names
them in pairs, as below.

.. code-block:: text

   splice u_slot_table.slot_page_match u_slot_table.slot_merge_term

The first net of a pair has the same function in the base and the revision.
The loads of every base net that carries it, found by the sweep, take the
second net instead, whose cone is copied from the new synthesis down to nets
that the base has. A buffer tree on such a net keeps its place and takes the
new function at its input. The base logic behind those loads stays as it is,
so the edit is the size of the new logic. Eco1 writes its region term into
the slot table's kept page match of each slot, which the base keeps for this
change (specification 14.1), and its level-2 mark beside the walker's kept
``reached_level2``. Eco2 names no splice: its change sits at register inputs
and new registers, where the cones copy only the new function.

Spliced, eco1's edit adds 56 gates and 3 registers and reuses 4 spare
gates, against 277 cells and 48 spare gates for release 1.1, and eco2's
edit is byte for byte that of release 1.1 (runs ``r13_eco1_splices`` and
``r14_eco2_method``).

4. Frozen table
===============

The layout step writes the revision's ``[frozen]`` table to
``build/ecoN/flow/frozen.toml``. It names the routed base's DEF as the
start, keeps ports, pins, pin order, outline, clock tree and placement and
the layers M8, M9, V7 and V8, and excepts the cells that the change removes
and its new registers. The table is kept as
``signoff/djembe_ptw_ecoN.frozen.toml``, which the revision's sign-off
configuration includes. ``make ecoN-frozen`` fails when the layout's table
differs from the committed one, and ``make ecoN-frozen-update`` copies it
after review. It then reads each exception against the start and final
DEFs and fails on a name that is neither a removed nor an added cell
(``checks/frozen_names.py``), which ``make check-frozen-names-fails`` shows
on a table with one made-up register.

``make ecoN-supply`` compares every supply wire and via of the revision with
the base's DEF. ``make check-supply-fails`` shows that this check rejects a
routed base with one strap moved.

5. Sign-off
===========

Each revision has its own sign-off configuration,
``signoff/djembe_ptw_ecoN.toml``, with the base's limits. ``make signoff``
builds both revisions' layouts, proofs, supply and frozen checks beside the
base's sign-off, then signs off each revision and runs the project's own
checks on its layout with ``make check-own-ecoN``.
