# Djembe-PTW

Djembe-PTW is the two-stage (nested) page-table walker of a server SoC's
IOMMU. A request from the IOMMU front end (guest virtual address, PASID, domain
and access type) is looked up in a four-way TLB of 256 sets. A miss takes one
of 24 walk slots, or merges with a walk of the same page already in flight, and
the walker then reads the guest and host tables over an AXI4 read port, with a
guest and a host walk cache to cut the up to 24 dependent reads of a walk.
Faults and invalidation completions leave on an event port, and configuration
sits on an 8-bit register ring. The SoC carries four copies, one per I/O
quadrant.

The block is implemented flat as `djembe_ptw` in ASAP7 at 900 MHz, with nine
SRAM macros (eight `fakeram_256x128` for the TLB and walk-cache ways, one
`fakeram7_64x256` line buffer) and 40,753 synthesized standard cells. Two
functional changes after netlist freeze are revisions made by a script on the
routed base: `eco1` attaches a miss to a walk of the same 2 MB region, and
`eco2` stops walks that an invalidation overtook from filling the TLB and the
walk caches. A second speed grade, `djembe_ptw_g1000`, runs the base
revision's function at 1000 MHz in the same outline, pins and bump map, for
the SoC bin with DDR5-8000 (specification, section 16). A compact
derivative, `djembe_ptw_compact`, lays out the base's netlist at 900 MHz in
a die 16% smaller, at 55% starting utilization, with the base's pin order
on every edge, for SoCs with smaller quadrant slots (specification, section
17).

![Placed cells of the base: registers blue, logic green, hold cells orange, clock red, spares yellow](runs/r07_placement.png)

## Targets and results

The table gives each target of the specification against its measured figure
for the three revisions of the 900 MHz grade, the 1000 MHz grade and the
compact derivative. The figures come from the release run
`r22_release_1_4`, which built and signed off all five from a clean
checkout of commit 0c2b0a5. Each is read from the sign-off command's report unless the table
names one of the project's own checks. The layouts are those of runs
`r07_rail_straps` (base), `r13_eco1_splices` (`eco1`), `r09_eco2`,
`r17_g1000_mesh` (`g1000`) and `r21_compact_first` (`compact`), each with the
DEF checksum of its build in release 1.2, run r18 or run r21. Where a
configuration's target differs, the limit column gives it.

| Target | Limit | Base | eco1 | eco2 | g1000 | compact | Source |
|---|---|---|---|---|---|---|---|
| Setup at SS, 5% OCV, 33 ps uncertainty, `clk` 1.111 ns (g1000 1.000 ns) | slack >= 0 | +69.3 ps | +44.0 ps | +72.6 ps | +26.2 ps | +36.4 ps | sign-off timing |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +12.6 ps | +7.2 ps | +11.1 ps | +10.4 ps | +10.9 ps | sign-off timing |
| Scan shift mode, both clocks at 10 ns | slack >= 0 | setup +4.59 ns | met | met | setup +4.56 ns | setup +4.63 ns | sign-off timing |
| Port budgets, fe / inv and evt / axi / ring | 445 / 500 / 610 ps / 4 ns (g1000 401 / 450 / 549 ps / 4 ns) | met, port skew 22.8 ps | met | met | met, port skew 28.7 ps | met, port skew 17.1 ps | sign-off clocks |
| Clock insertion delay at SS, macro clock pins counted | <= 350 ps | 285.9 ps latest, 227 ps mean | same tree | same tree | 282.7 ps latest, 225 ps mean | 263.9 ps latest, 229 ps mean | own `check-clock`, sign-off |
| Clock skew at SS | <= 80 ps | 70.0 ps (sign-off 58.6 ps) | same tree | same tree | 71.7 ps (sign-off 53.0 ps) | 35.6 ps (sign-off 32.6 ps) | own `check-clock`, sign-off |
| Clock-path transition at every clock pin, corner and mode | <= 55 ps, carried by compact only | 124.3 ps, over (measured, not carried) | 124.3 ps, over | 125.2 ps, over | 122.2 ps, over | 53.8 ps | own `check-slew` |
| SLVT share of cells | <= 25% | 3.2% | 3.2% | 3.2% | 2.9% | 3.6% | own `check-vt` |
| Starting utilization | 46% (g1000 reported, compact 55%) | 46.00% | 46.00% | 46.00% | 46.01% | 55.00% | own `check-utilization` |
| Outline, 3:2 | 44,740 to 44,746 um2 (compact 37,564 to 37,571 um2) | 258.93 x 172.80 um, 44,743 um2 | same | same | same | 237.438 x 158.22 um, 37,567 um2 | sign-off goals |
| Static IR drop per rail, SRAMs at 6 and 3 mW (g1000 6.667 and 3.334 mW) | <= 2% | VDD 1.28%, VSS 1.85% | VDD 1.28%, VSS 1.85% | VDD 1.28%, VSS 1.85% | VDD 1.21%, VSS 1.66% | VDD 1.26%, VSS 1.86% | sign-off ir |
| Cells added or moved by a revision | <= 300 | n/a | 62 (0 moved) | 127 (0 moved) | n/a | n/a | sign-off goals |
| Lookup rate in back-to-back hits | 100% | 100% | 100% | 100% | 100% | 100% | bench `workload` |
| Hit latency, accept to sample | <= 5 cycles | 5 | 5 | 5 | 5 | 5 | bench, assertion in every run |
| DRC, the flow's deck on a sample of the die's windows (94 of 468, compact 77 of 384) | clean | clean | clean | clean | clean | clean | sign-off drc |
| LVS as a trace of metal and vias to every cell pin, no device extracted, macros as black boxes | clean | clean | clean | clean | clean | clean | sign-off lvs |

The released layouts (base, `eco1`, `eco2`, `g1000`) were built before the
specification stated the clock-path transition limit, and they keep their
mode files, layouts and hand-off views. Measured against the limit by the
own check's extra-constraint setting (run r20), each is over it at every
corner: the worst pins are leaf-buffer inputs on nets that an SRAM clock pin
joined after the tree was built (base and `eco1` 124.3 ps, `eco2`
125.2 ps, `g1000` 122.2 ps at SS; the SRAM clock pins themselves up to
101.3 ps). Only the compact derivative carries and meets the limit.

Power on the workload is 83.8 mW at the typical corner for the base,
93.0 mW for the 1000 MHz grade and 84.1 mW for the compact derivative. It
counts the macros at the specification's figures, so it is an estimate, and
timing through the SRAMs rests on typical-only views derated by 10%.

## Status

Release 1.4 is commit ceeca8f. `make signoff` from a clean checkout of
commit 0c2b0a5 with an empty environment (run r22) gave SIGNOFF PASS with
`--release` on the base, `eco1`, `eco2`, the 1000 MHz grade
`djembe_ptw_g1000` and the compact derivative `djembe_ptw_compact`, and
every own check passed on each layout (the released layouts' clock-path
transition measured, as above). Its GDS read-back of the hand-off did not
start in that environment, since it found no `PYTHON_EXE`. Commit ceeca8f
gives that variable a default and changes nothing else that a layout, a
sign-off run or an own check reads, and the hand-off views of all five were
then built and read back from it in the same build folder. The final DEFs of the base, `eco1`
and `eco2` have the checksums of run r15, and the grade's that of run r18.
Nothing stands in `tb/pending` or `signoff/pending`. Against release 1.3
(commit bc47b29) it changes the following.

- The compact derivative (run r21, specification section 17). It takes the
  base's synthesized netlist into a core of 233.118 x 153.90 um at 55%. The
  base's row with the line buffer needs 254.2 um, so the line buffer stands
  mirrored in the band's south-east corner, one halo above the row, with
  its pins facing a clear channel of 12.8 um at the east edge, the R data
  pins opposite its write data and the AR pins above it. Every edge keeps
  the base's pin order and layers. The bump feed points follow the base's
  array rule over the smaller die (15 VDD and 12 VSS bumps), the placer's
  target density rises to 0.70 for the denser band, and each SRAM clock pin
  gets a BUFx12f of its own. The drop was estimated on the floorplan
  (`make floorplan-drop`, VSS 1.95%) and a trial global route of the
  placement left no overflow (`make trial-route`) before routing.
- The clock-path transition limit (specification section 12.5): 55 ps at
  every pin of the clock network in every corner and mode, in
  `constraints/clock_transition.sdc`, which only the derivative's modes
  read. The own clock-slew check now takes the limit from what each mode
  reads, counts every pin by kind with SRAM clock pins named, fails a
  derivative's layout where a pin is over, and measures the released
  layouts against the limit file without gating them (run r20). The
  specification corrects the SRAM clock pin load to 25 fF, about 52
  register clock pins.
- The floorplan and utilization checks take each configuration's own
  starting-utilization target and the derivative's rules (line buffer
  corner and channel, row budget, R and AR spans, the base's pin order).
- The record of run r16 traces the 1000 MHz grade's recovery of the event
  counters and context-table results to synthesis at 1.000 ns, which
  remapped and resized both cones, and not to the layout's repair.
- The design review takes findings DR-17 to DR-22 of the derivative's plan.

Later commits change only documents and run records.

Known limitations of the release: the attach rule of `eco1` awaits the lead
customer's approval (`doc/integration.rst`, section 10), and review finding
E1-7 (medium) is open. Requests that attached by region before the slot's
walk faulted still wait for `evt_ready` while the event port is held, and
its fix changes the fault order that awaits that approval
(`doc/design_review.rst`). Finding E1-12 is accepted with its measured
slack: the flags of `eco1` sit at the end of the merge path, whose worst
path is the revision's worst at +44.0 ps. The first form of the large-leaf
check fails with seeds 2, 3, 6, 7 and 9 of the run
`+test=fill_race,region_merge`, which sign-off runs with seed 4 only,
because it times the second walk by a read that depends on the host walk
cache. The held cases of `region_fault_order` cannot see a region waiter
released only a few cycles early (`doc/test_plan.rst`, section 6.3). One
mutant of the sign-off draw survives in all five, since it changes only a
same-cycle context read that the interface leaves free
(`doc/test_plan.rst`, section 5). The released layouts are over the
clock-path transition limit, as the table gives, and stay as released. The
derivative meets it with 1.2 ps to spare at its worst pin (the first
buffers behind one clock gate of the walker), and its placer put 22.5% of
the cell area into the pair channels, against 12.1% on the base
(specification, section 17.4). Its setup slack (+36.4 ps) is 33 ps below
the base's on the same AXI4 input paths, which were not compared cell by
cell. The floorplan drop estimate reads about 0.1 point high on VSS and
0.3 point on VDD against the routed sign-off, for a cause not found. Timing
and power through the SRAMs rest on typical-only views and the
specification's macro power, and the DRC deck runs on a sample of each
die's windows (94 of 468, the derivative 77 of 384).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants
checks on the base and on each revision's patched sources, then synthesis
through global placement, the floorplan and scan check (and its demonstration
on a bad input), the sign-off command's early checks on the placed design, and
the equivalence proof of the placed netlist against the RTL. It then takes the
1000 MHz grade and the compact derivative through placement, each with its
floorplan check, early checks and proof. Its last line counts the steps
that passed and failed. On a clean clone of commit 84ad50c with an empty
environment and home folder, `.ci/run` took 19 min 13 s of wall clock on
this machine (15 cores) and ended `ci: 13 passed, 0 failed`, inside the 20
minutes that CI aims at, so its steps run one after another. Layout
rebuilds, own checks and the start of the release run went on beside it,
so an idle machine takes less. Other targets:

| Target | What it does |
|---|---|
| `make` | synthesis, floorplan, placement, spare gates, clock tree, routing, fill and GDS of the base |
| `make signoff` | base, `eco1`, `eco2`, the 1000 MHz grade and the compact derivative to GDS, the figures of each revision, grade and derivative recorded, the release sign-off of all five, every own check on each layout, and the hand-off views |
| `make GRADE=g1000 TARGET`, `make g1000-TARGET` | any target of the base for the 1000 MHz grade, in `build/g1000` |
| `make GRADE=compact TARGET`, `make compact-TARGET` | any target of the base for the compact derivative, in `build/compact`, from the base's netlist and pin stage |
| `make floorplan-drop`, `make trial-route` | the static drop estimated on the floorplan, and a trial global route with its congestion map |
| `make eco1-layout`, `make eco2-layout` | a revision built on the routed base (`eco/README.rst`) |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC and pin order of each revision, each read back |
| `make check-own` | clock tree, clock slew (gated on the derivative, measured on the released layouts), Vt mix, utilization, X and scan checks |
| `make model` | the Murphi protocol models (needs Debian's `rumur`; not in CI) |
| `make worst-paths`, `make path-pairs`, `make path-classes`, `make layout-maps`, `make hold-buffers`, `make eco1-resized`, `make eco1-units` | reports kept in the run records |

Each stage saves its database under `build/` and is redone only when the
content of its inputs changes.

## Tools

The project needs the `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools described with their
versions in `tools/README.rst`, OpenROAD (extraction and flat constraints of
the hand-off, pictures and own checks), KLayout (GDS merge and read-back),
Verilator, Python 3 with ABC of Yosys (the revision edit), and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `sim/` | behavioural models of the SRAM macros and the clock-gate cell |
| `tb/` | self-checking top-level testbench and reference model |
| `model/` | Murphi models of the merge, replay and invalidation rules |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | floorplan, grid, scan, spare, placement, clock tree, routing, fill, revision and hand-off stages |
| `eco/` | the two revisions' patches and their flow |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configurations of the three revisions, the grade and the derivative, and the locked limits |
| `doc/` | specification, interface, integration notes, test plan and design review |
| `runs/` | table and records of the layout runs |
| `tools/` | tool invocations, synthesis script and tool versions |
| `tests/cases/` | bad inputs on which the own checks are seen to fail |
