.. ----------------------------------------------------------------------------
.. README.rst : functional changes after netlist freeze
.. ----------------------------------------------------------------------------

==================
Djembe-PTW changes
==================

Each revision after the base is one patch of its RTL and testbench changes,
for ``patch -p1`` from the project's root. ``make eco1-source`` and
``make eco2-source`` apply a patch to a copy of ``rtl/``, ``tb/`` and
``design.json`` under ``build/eco1/source`` or ``build/eco2/source`` and
write ``build/eco1/design.json`` or ``build/eco2/design.json`` with the
copy's paths. The base sources are never changed by a revision.

=========  =====================  ==============================================
Revision   Patch                  Change
=========  =====================  ==============================================
eco1       ``eco1.patch``         merge by 2 MB region (specification 14.2)
eco2       ``eco2.patch``         no fill after invalidation (specification 14.3)
=========  =====================  ==============================================
