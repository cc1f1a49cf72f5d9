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

![Placed cells of the released base after its clock repair, drawn in run r31 from the rebuilt layout of release 1.7: registers blue, logic green, hold cells orange, clock red, spares yellow](runs/r31_base_placement.png)

## Targets and results

The table gives each target of the specification against its measured figure
for the three revisions of the 900 MHz grade, the 1000 MHz grade and the
compact derivative. The figures come from the release run
`r32_release_1_7`, which built and signed off all five from a clean
checkout of commit 8a38253. Each is read from the sign-off command's report unless the table
names one of the project's own checks. The base and the 1000 MHz grade are
the floorplans and trees of runs `r07_rail_straps` and `r17_g1000_mesh`,
repaired and routed again with hold repair of failing ends only (run
`r31_hold_missed_only`) and then clock-repaired as in run
`r24_clock_repair`, `eco1` and `eco2` are made on the repaired base by the
methods of runs `r13_eco1_splices` and `r09_eco2`, and the compact
derivative is the floorplan and tree of run `r21_compact_first`, rebuilt
the same way. Where a configuration's target differs, the limit column
gives it.

| Target | Limit | Base | eco1 | eco2 | g1000 | compact | Source |
|---|---|---|---|---|---|---|---|
| Setup at SS, 5% OCV, 33 ps uncertainty, `clk` 1.111 ns (g1000 1.000 ns) | slack >= 0 | +53.4 ps | +41.3 ps | +53.3 ps | +19.0 ps | +56.3 ps | sign-off timing |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +2.9 ps | +2.9 ps | +2.8 ps | +4.2 ps | +4.7 ps | sign-off timing |
| Scan shift mode, both clocks at 10 ns | slack >= 0 | setup +4.64 ns | met | met | setup +4.60 ns | setup +4.67 ns | sign-off timing |
| Port budgets, fe / inv and evt / axi / ring | 445 / 500 / 610 ps / 4 ns (g1000 401 / 450 / 549 ps / 4 ns) | met, port skew 26.9 ps | met | met | met, port skew 19.5 ps | met, port skew 18.3 ps | sign-off clocks |
| Clock insertion delay at SS, macro clock pins counted | <= 350 ps | 264.9 ps latest, 226 ps mean | 264.9 ps | 265.0 ps | 282.7 ps latest, 225 ps mean | 264.0 ps latest, 229 ps mean | own `check-clock`, sign-off |
| Clock skew at SS | <= 80 ps | 57.4 ps (sign-off 44.0 ps) | 57.4 ps | 57.4 ps | 64.2 ps (sign-off 59.5 ps) | 36.7 ps (sign-off 33.7 ps) | own `check-clock`, sign-off |
| Clock-path transition at every clock pin, corner and mode | <= 55 ps | 52.0 ps | 51.9 ps | 52.0 ps | 50.5 ps | 48.3 ps | own `check-slew`, sign-off electrical |
| SLVT share of cells | <= 25% | 3.7% | 4.0% | 3.8% | 2.0% | 3.0% | own `check-vt` |
| Starting utilization | 46% (g1000 reported, compact 55%) | 46.00% | 46.00% | 46.00% | 46.01% | 55.00% | own `check-utilization` |
| Outline, 3:2 | 44,740 to 44,746 um2 (compact 37,564 to 37,571 um2) | 258.93 x 172.80 um, 44,743 um2 | same | same | same | 237.438 x 158.22 um, 37,567 um2 | sign-off goals |
| Static IR drop per rail, SRAMs at 6 and 3 mW (g1000 6.667 and 3.334 mW) | <= 2% | VDD 1.30%, VSS 1.85% | VDD 1.29%, VSS 1.85% | VDD 1.30%, VSS 1.85% | VDD 1.21%, VSS 1.66% | VDD 1.26%, VSS 1.86% | sign-off ir |
| Cells added or moved by a revision, against the repaired base | <= 300 | n/a | 64 (0 moved) | 129 (0 moved) | n/a | n/a | sign-off goals |
| Lookup rate in back-to-back hits | 100% | 100% | 100% | 100% | 100% | 100% | bench `workload` |
| Hit latency, accept to sample | <= 5 cycles | 5 | 5 | 5 | 5 | 5 | bench, assertion in every run |
| DRC, the flow's deck on a sample of the die's windows (94 of 468, compact 77 of 384) | clean | clean | clean | clean | clean | clean | sign-off drc |
| LVS as a trace of metal and vias to every cell pin, no device extracted, macros as black boxes | clean | clean | clean | clean | clean | clean | sign-off lvs |

Every configuration carries the clock-path transition limit in its
sign-off modes, and the own clock-slew check gates it at every corner and
mode. The base and the grade meet it through a stage on their final routed
database (`make clock-repair`, specification section 12.6), which gives each
SRAM clock pin a driver path of its own, resizes or splits the drivers of
every net over the limit and repairs hold with buffers alone. On the
layouts of release 1.7 it takes the worst pin at SS from 124.5 ps to
50.9 ps on the base and from 121.2 ps to 50.6 ps on the grade (run r31).
Its cost is setup on the AXI4 read-data inputs, whose registers clock
earlier, and hold margin at FF on scan links and on the paths into the
SRAMs.

Power on the workload is 83.9 mW at the typical corner for the base,
93.2 mW for the 1000 MHz grade and 84.1 mW for the compact derivative. It
counts the macros at the specification's figures, so it is an estimate, and
timing through the SRAMs rests on typical-only views derated by 10%.

## Status

Release 1.7 is commit 8a38253. `make signoff` from a clean checkout of that
commit with an empty build folder, home folder and environment apart from
the search path (run r32) gave SIGNOFF PASS with `--release` on the base,
`eco1`, `eco2`, the 1000 MHz grade `djembe_ptw_g1000` and the compact
derivative `djembe_ptw_compact`, every own check passed on each layout, and
the hand-off views of all five were built and read back with no check
failing, so `make signoff` ended with status 0. All five layouts were
rebuilt from the repair behind the tree, and every stage before it kept its
release 1.6 checksum (runs r30 and r32). The new DEFs are base e2edf89a (f19029fd
before its clock repair), `eco1` c8117b47, `eco2` 43b3368e, grade 6a8564c7
(4b713180 before its repair) and derivative 69b8c9a5, and the synthesized
netlist kept 0e200054. Nothing stands in `tb/pending` or `signoff/pending`.
Against release 1.6 (commit 7e09800) it changes the following.

- Every hold repair of the layout repairs only the ends under its margin,
  and the HB delay cells are free only inside a hold call. Release 1.6's
  repairs also padded ends that met the margin, and its setup repair and
  sizing turned about 400 port input buffers of every layout into delay
  cells (run r28). The form of the hold calls is a setting of each
  configuration, release 1.6's calls being one value, which rebuilt the
  derivative's release 1.6 DEFs byte for byte (`tools/README.rst`,
  section 6).
- The repair on extracted wires, the clock repair and the revisions'
  layout end with a stage-end check that reloads their saved database
  in a run of its own, which buffers ends under 5 ps (10 ps on the SRAM inputs after
  the clock repair and in the revisions) with every other cell held and
  fails where one stays under. `make hold-check-fails` shows it failing.
- The margins stay at 5 ps and 10 ps, since the repair stages read hold at
  FF at most 3.2 ps looser than the sign-off on scan links and 4.1 ps on the
  SRAM inputs (run r30). Run r30 also records the release 1.6 stage
  checksums and traces the clock repair's early SRAM arrivals to a load of
  zero left on its SRAM driver nets, which release 1.7 removes.
- The repair stages hold the RTL's kept nets of the slot table, which a
  setup repair had folded into a complex gate and so left `eco1`'s splice
  without its net. The clock repair gives the root buffer at most one copy,
  beside it, and stands copies near the root beside their driver, after the
  base's rebuilt tree left the port's net just over the stage's target.
- The hand-off's failure demonstration ties the shift budgets at SS to the
  register of latest arrival, since release 1.5's register is within 1.1 ps
  of the sign-off's on the new base.

The recovery against release 1.6 is listed below (run r31, with the sign-off
figures of run r32).

| Figure | Base | eco1 | eco2 | g1000 | compact |
|---|---|---|---|---|---|
| Standard cells | 49,114 to 48,188 | 49,175 to 48,250 | 49,221 to 48,296 | 49,629 to 48,270 | 49,182 to 48,182 |
| Hold buffers | 1,560 to 919 | 1,562 to 924 | 1,560 to 922 | 1,863 to 902 | 1,612 to 595 |
| Delay cells on port input stages (fixing a miss) | 437 (0) to 101 (1) | 435 (0) to 101 (2) | 435 (0) to 101 (2) | 419 (0) to 72 (46) | 432 (0) to 119 (12) |
| Standard-cell area, um2 | 8,729.8 to 8,643.8 | 8,738.1 to 8,652.1 | 8,746.6 to 8,660.7 | 8,793.0 to 8,748.6 | 8,733.5 to 8,731.7 |
| Power on the workload, TT | 83.88 to 83.90 mW | 83.90 to 83.92 mW | 83.93 to 83.95 mW | 93.20 to 93.22 mW | 84.10 to 84.13 mW |
| Worst setup at SS | +44.4 to +53.4 ps | +38.1 to +41.3 ps | +46.1 to +53.3 ps | +20.4 to +19.0 ps | +36.4 to +56.3 ps |
| Worst hold at FF, both modes | +4.9 to +2.9 ps | +4.9 to +2.9 ps | +4.9 to +2.8 ps | +5.9 to +4.2 ps | +10.9 to +4.7 ps |
| Ends within 5 ps of a hold miss at FF | 1 to 4 | 1 to 4 | 1 to 4 | 0 to 2 | 0 to 1 |

Later commits change only documents and run records.

Known limitations of the release: the attach rule of `eco1` awaits the lead
customer's approval (`doc/integration.rst`, section 10), and review finding
E1-7 (medium) stays open in the RTL. Requests that attached by region before
the slot's walk faulted still wait for `evt_ready` while the event port is
held, as hazard 7 states and `region_event_fault` now checks, and its fix
changes the fault order that awaits that approval (`doc/design_review.rst`).
Finding E1-12 is accepted with its measured slack: the flags of `eco1` sit
at the end of the merge path, whose worst path is the revision's worst at
+41.3 ps. The first form of the large-leaf check fails with seeds 2, 3, 6,
7 and 9 of the run `+test=fill_race,region_merge`, which sign-off runs with
seed 4 only, because it times the second walk by a read that depends on the
host walk cache. The held cases of `region_fault_order` failed on waiters
released 5 to 11 cycles early and, by their bound, fail on any released two
or more cycles early (not run), but a waiter released a single cycle early
passes, since its read then comes exactly at the bound
(`doc/test_plan.rst`, section 6.3). One mutant of the sign-off draw survives in all five, since it
changes only a same-cycle context read that the interface leaves free
(`doc/test_plan.rst`, section 5).
Hold at FF is now +2.8 to +4.7 ps, since the repairs no longer pad ends
that meet their margin and the stages read hold 1 to 4 ps looser than the
sign-off (run r30). One to four ends per layout lie within 5 ps of a miss.
Power did not fall with the cells, rising by 0.01 to 0.03 mW on every layout
(clock power on the base), for a cause not traced. The grade's worst setup
moved from +20.4 ps to +19.0 ps with its rebuilt clock repair. Of the delay
cells left on port input stages, most fix no hold miss at FF when swapped
alone (base 100 of 101, derivative 107 of 119, grade 26 of 72, run r31).
The clock repair moves the SRAM clocks by up to 20 ps against their
arrival before it, in either direction, now read on routed wires. The
grade's skew is 59.5 ps at sign-off (64.2 ps by the own check), and the
derivative's worst clock pin is 48.3 ps. The padded hold form was rebuilt
byte for byte only on the derivative, since the clock repair of the base
and the grade changed with this release. The derivative's placer put 22.5%
of the cell area into the pair channels, against 12.1% on the base
(specification, section 17.4).
The floorplan drop estimate reads about 0.1 point high on VSS and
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
that passed and failed. On a clean clone of commit ad67fff (release 1.7
and its documents) with an empty environment and home folder, `.ci/run`
took 14 min 5 s of wall clock on this machine (15 cores), with nothing
else running, and ended `ci: 13 passed, 0 failed`, inside the 20 minutes
that CI aims at, so its steps run one after another. Other targets:

| Target | What it does |
|---|---|
| `make` | synthesis, floorplan, placement, spare gates, clock tree, routing, fill, clock repair and GDS of the base, each hold repair checked at the stage's end |
| `make clock-repair` | the clock repair of the final database (`7_clock_repair`), base or grade |
| `make hold-check-fails` | the stage-end hold check on the base's routed database before its repair, which it must reject |
| `make signoff` | base, `eco1`, `eco2`, the 1000 MHz grade and the compact derivative to GDS, the figures of each revision, grade and derivative recorded, the release sign-off of all five, every own check on each layout, and the hand-off views with their failure demonstrations |
| `make GRADE=g1000 TARGET`, `make g1000-TARGET` | any target of the base for the 1000 MHz grade, in `build/g1000` |
| `make GRADE=compact TARGET`, `make compact-TARGET` | any target of the base for the compact derivative, in `build/compact`, from the base's netlist and pin stage |
| `make floorplan-drop`, `make trial-route` | the static drop estimated on the floorplan, and a trial global route with its congestion map |
| `make eco1-layout`, `make eco2-layout` | a revision built on the repaired base (`eco/README.rst`) |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, constraints of each mode and corner and pin order of each revision, each read back |
| `make handoff-fails` | the read-back checks on the base's views with a fault each, which each must reject |
| `make check-own` | clock tree, clock slew (gated on every layout), Vt mix, utilization, X and scan checks |
| `make model` | the Murphi protocol models (needs Debian's `rumur`; not in CI) |
| `make worst-paths`, `make path-pairs`, `make path-stages`, `make path-classes`, `make layout-maps`, `make hold-buffers`, `make repair-pictures`, `make eco1-resized`, `make eco1-units` | reports kept in the run records |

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
