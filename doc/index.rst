============
Djembe-PTW
============

Djembe-PTW is the nested (two-stage) page-table walker of the SoC's IOMMU,
implemented as the flat block ``djembe_ptw`` in ASAP7 at 900 MHz with
24 walk slots, about 41,000 standard cells after synthesis and nine SRAM
macros. It translates a guest virtual address, under a PASID and a domain,
into a host physical page through a four-way TLB, and walks guest and host
tables in memory on a miss. The block is delivered as a base revision and
two functional changes, ``eco1`` and ``eco2``. A second speed grade,
``djembe_ptw_g1000``, runs the base revision's function at 1000 MHz in the
same outline and pins, and a compact derivative, ``djembe_ptw_compact``,
runs it at 900 MHz in a 16% smaller outline with the same pin order.

The documents of this folder are listed below. The specification is the plan
of the design, with its memories, pipelines, floorplan, power grid, clock
tree, scan, ECOs, the 1000 MHz grade and the compact derivative. The
interface document is complete enough to verify the block from. The
integration notes give what the SoC and its software must provide, and the
hand-off views of each grade, derivative and revision. The design review
table records the faults found in the plan and how each is covered. The test
plan lists the testbench runs, their checks and the coverage and mutant
figures of the base and of both revisions.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Document
     - Content
   * - `Djembe-PTW Specification <specification.html>`_
     - units, pipeline, walk, memories, invalidation, hazards, clocks,
       resets, modes, floorplan, power, clock tree, scan, ECOs, protocol
       models, speed grade 1000 MHz, compact derivative
   * - `Djembe-PTW Interface <interface.html>`_
     - ports, handshakes, field layouts, register map, ordering and
       collisions, resets at the ports
   * - `Djembe-PTW Integration Notes <integration.html>`_
     - clocks, resets, port budgets, ring chaining, scan, software rules,
       physical integration, hand-off views of each grade, derivative and
       revision,
       fault ordering with ECO 1
   * - `Djembe-PTW Design Review <design_review.html>`_
     - findings of the plan review with their fixes and covers
   * - `Djembe-PTW Test Plan <test_plan.html>`_
     - testbench structure, runs, checks, coverage and mutant figures,
       former survivors, the tests and results of ``eco1`` and ``eco2``

The documents kept beside the sources are listed below, by their path in the
repository.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Document
     - Content
   * - ``README.md``
     - what the design is, a layout picture, targets against measured
       results, how to build
   * - ``runs/README.rst``
     - table of the layout runs, with one record of each run that decided
       something (``runs/r01_first_place.rst`` onwards)
   * - ``eco/README.rst``
     - the revisions, their patches and the flow that builds each one on
       the routed base
   * - ``tools/README.rst``
     - tool versions and the tool that runs each make target
