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
`fakeram7_64x256` line buffer) and 41,829 synthesized standard cells. Two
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

![Placed cells of the released base after its clock repair, drawn in run r33 from the layout of release 1.8, which release 1.9 keeps unchanged: registers blue, logic green, hold cells orange, clock red, spares yellow](runs/r33_base_placement.png)

![Part of eco2 in release 1.9, (85, 88) to (135, 135) um, with its 24 no-fill flags and the eight clock leaf drivers that they share in magenta, drawn in run r34](runs/r34_eco2_leaves.png)

## Targets and results

The table gives each target of the specification against its measured figure
for the three revisions of the 900 MHz grade, the 1000 MHz grade and the
compact derivative. The figures come from the release run
`r34_release_1_9`, which built and signed off all five from a clean
checkout of commit 0782707. Each is read from the sign-off command's report unless the table
names one of the project's own checks. All five layouts are made by the
flow from this release's RTL, in the outlines fixed at RTL freeze, with the
floorplans and grids of runs `r07_rail_straps`, `r17_g1000_mesh` and
`r21_compact_first`, hold repair of failing ends only (run
`r31_hold_missed_only`) and, for the base and the grade, the clock repair
of run `r24_clock_repair` as changed in run r33. `eco1` and `eco2` are made
on the base by the methods of runs `r13_eco1_splices` and `r09_eco2`, with
the base's cells on the paths that they lengthen free to size and each new
register on a clock leaf that keeps its sink and slew limits (run r34). Where a
configuration's target differs, the limit column gives it.

| Target | Limit | Base | eco1 | eco2 | g1000 | compact | Source |
|---|---|---|---|---|---|---|---|
| Setup at SS, 5% OCV, 33 ps uncertainty, `clk` 1.111 ns (g1000 1.000 ns) | slack >= 0 | +31.2 ps | +33.0 ps | +33.0 ps | +77.0 ps | +36.1 ps | sign-off timing |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +4.2 ps | +4.2 ps | +4.2 ps | +3.6 ps | +2.5 ps | sign-off timing |
| Scan shift mode, both clocks at 10 ns | slack >= 0 | setup +4.60 ns | setup +4.60 ns | setup +4.60 ns | setup +4.68 ns | setup +4.61 ns | sign-off timing |
| Port budgets, fe / inv and evt / axi / ring | 445 / 500 / 610 ps / 4 ns (g1000 401 / 450 / 549 ps / 4 ns) | met, port skew 17.4 ps | met, port skew 17.3 ps | met, port skew 25.5 ps | met, port skew 24.6 ps | met, port skew 11.8 ps | sign-off clocks |
| Clock insertion delay at SS, macro clock pins counted | <= 350 ps | 270.7 ps latest, 226 ps mean | 270.8 ps latest, 226 ps mean | 271.8 ps latest, 226 ps mean | 261.9 ps latest, 222 ps mean | 258.2 ps latest, 226 ps mean | own `check-clock`, sign-off |
| Clock skew at SS | <= 80 ps | 51.4 ps (sign-off 48.0 ps) | 51.2 ps (sign-off 47.8 ps) | 52.4 ps (sign-off 50.6 ps) | 46.4 ps (sign-off 44.6 ps) | 27.3 ps (sign-off 27.3 ps) | own `check-clock`, sign-off |
| Clock-path transition at every clock pin, corner and mode | <= 55 ps | 52.4 ps | 52.5 ps | 52.5 ps | 51.5 ps | 52.4 ps | own `check-slew`, sign-off electrical |
| SLVT share of cells | <= 25% | 3.3% | 3.6% | 3.4% | 6.6% | 3.2% | own `check-vt` |
| Starting utilization | 46% (g1000 reported, compact 55%) | 46.14% | 46.14% | 46.14% | 46.06% | 55.16% | own `check-utilization` |
| Outline, 3:2 | 44,740 to 44,746 um2 (compact 37,564 to 37,571 um2) | 258.93 x 172.80 um, 44,743 um2 | same | same | same | 237.438 x 158.22 um, 37,567 um2 | sign-off goals |
| Static IR drop per rail, SRAMs at 6 and 3 mW (g1000 6.667 and 3.334 mW) | <= 2% | VDD 1.24%, VSS 1.85% | VDD 1.24%, VSS 1.85% | VDD 1.24%, VSS 1.85% | VDD 1.21%, VSS 1.66% | VDD 1.27%, VSS 1.83% | sign-off ir |
| Cells added or moved by a revision, against the base | <= 300 | n/a | 92 (16 moved) | 148 (10 moved) | n/a | n/a | sign-off goals |
| Lookup rate in back-to-back hits | 100% | 100% | 100% | 100% | 100% | 100% | bench `workload` |
| Hit latency, accept to sample | <= 5 cycles | 5 | 5 | 5 | 5 | 5 | bench, assertion in every run |
| DRC, the flow's deck on a sample of the die's windows (94 of 468, compact 77 of 384) | clean | clean | clean | clean | clean | clean | sign-off drc |
| LVS as a trace of metal and vias to every cell pin, no device extracted, macros as black boxes | clean | clean | clean | clean | clean | clean | sign-off lvs |

Every configuration carries the clock-path transition limit in its
sign-off modes, and the own clock-slew check gates it at every corner and
mode. The base and the grade meet it through a stage on their final routed
database (`make clock-repair`, specification section 12.6), which gives each
SRAM clock pin a driver path of its own, resizes or splits the drivers of
every net over the limit (a clock gate of the base takes a buffer beside
it instead of a copy), removes delay cells that only cost setup and
repairs hold with buffers alone. On the layouts of releases 1.8 and 1.9 it takes the
worst pin at SS from 103.5 ps to 50.9 ps on the base and from 151.4 ps to
50.8 ps on the grade (run r33). The revisions keep the base's tree and
meet it by putting each new register on a leaf that stays within 24 sinks
and 50 ps of estimated slew with it (run r34).
Its cost is setup on the AXI4 read-data inputs, whose registers clock
earlier, and hold margin at FF on scan links and on the paths into the
SRAMs.

Power on the workload is 83.8 mW at the typical corner for the base,
93.1 mW for the 1000 MHz grade and 84.0 mW for the compact derivative. It
counts the macros at the specification's figures, so it is an estimate, and
timing through the SRAMs rests on typical-only views derated by 10%.

## Status

Release 1.9 is commit 0782707. `make signoff` from a clean checkout of that
commit with an empty build folder, home folder and environment apart from
the search path (run r34) gave SIGNOFF PASS with `--release` on the base,
`eco1`, `eco2`, the 1000 MHz grade `djembe_ptw_g1000` and the compact
derivative `djembe_ptw_compact`, each against its committed record, and
all 35 own checks passed. The hand-off views of all five were built and
read back with every check passing (port paths within 0.001 ps of the sign-off), every hand-off fault
was rejected, and the run ended with exit status 0 after 3 h 21 min of wall
clock.
Nothing stands in `tb/pending` or `signoff/pending`. Release 1.8 (commit
08341e8, run r33) passed the sign-off command on all five but failed the
own clock-slew check on `eco2` (60.1 ps against 55 ps); release 1.9 has the
same RTL and the same base, grade and derivative layouts, and makes the
revisions again with each new register on a clock leaf that keeps its
sink and slew limits (`eco2` 52.5 ps). Against release 1.7 (commit
8a38253) it changes the following.

- Three defects of the RTL that show at the ports are mended at their
  cause. Fill writes, fault passes and replays now take the response credit
  at their grant as the front end does, counting the credits returned at
  the same edge, and the first of them to find none is owed the next one,
  so back-to-back hits no longer hold off a fault response or a replay
  (specification 3.1). Bit 12 of a large leaf is PAT and is ignored, so
  only bits 20:13 or 29:13 make a misaligned leaf (interface 4.6). A fill
  write no longer takes the TLB or a walk cache between the sweep's read
  and write of its set, so the sweep cannot clear it (specification 5).
  The tests `credit_starvation`, `large_leaf_pat`, `sweep_fill_race` and
  `credit_order` fail on the earlier RTL and run in every configuration's
  sign-off (`doc/test_plan.rst`, section 2.1). The owed credit was reviewed
  and changed to its present form (`doc/design_review.rst`, section 7), and
  the pipeline model follows it.
- Every configuration's release run compares its figures with the
  committed `runs/signoff.csv`, which `make record` writes on the layouts
  of a release. `make signoff` no longer records the revisions, the grade
  and the derivative just before their release runs.
- Every netlist takes the outline fixed at RTL freeze, which the floorplan
  had derived from the netlist and which the mended RTL would have widened.
- The base's clock repair gives a clock gate whose net stays over the slew
  target a buffer beside it instead of a copy, since a copied gate left
  `eco1`'s proof against its RTL undecided, and after its passes it removes
  delay cells on paths that miss setup where their hold no longer needs
  them (specification 12.6).
- The revisions' layout frees the base's cells on the paths that the change
  lengthens for sizing, and the frozen tables name the base cells that
  moved. `eco1` moves 16 and `eco2` 10.
- A revision's new register joins the nearest clock leaf that keeps at most
  24 sinks and 50 ps of estimated slew with it (`eco/README.rst`), where it
  took the leaf of its nearest register, which put 22 of `eco2`'s flags on
  one leaf (run r34).

Known limitations of the release: the attach rule of `eco1` awaits the lead
customer's approval (`doc/integration.rst`, section 10), and review finding
E1-7 (medium) stays open in the RTL. Requests that attached by region before
the slot's walk faulted still wait for `evt_ready` while the event port is
held, as hazard 7 states and `region_event_fault` now checks, and its fix
changes the fault order that awaits that approval (`doc/design_review.rst`).
Finding E1-12 is accepted with its measured slack: the flags of `eco1` sit
at the end of the merge path, and the revision reaches +33.0 ps only with
the base's cells on that path sized by its layout. The first form of the
large-leaf check fails with seed 6 of the run
`+test=fill_race,region_merge` (seeds 1 to 10 run again on this release's
RTL, where seeds 2, 3, 7 and 9 now pass it), which sign-off runs with seed
4 only, because it times the second walk by a read that depends on the
host walk cache. The held cases of
`region_fault_order` fail on any waiter released two or more cycles early
(not run), but a waiter released a single cycle early passes, since its
read then comes exactly at the bound (`doc/test_plan.rst`, section 6.3).
One mutant of the sign-off draw survives, since it changes only a
same-cycle context read that the interface leaves free (`doc/test_plan.rst`,
section 5).
Review finding DR-38, the lapse of the replay queue's registered pick, is
fixed in the RTL but reached by no test and not by the pipeline model, and
the walk caches' form of the sweep race is fixed but reached by no test.
The pipeline model checks the owed credit with a replay queue of two
entries; the bound for the RTL's sixteen is derived, not checked. The
starvation test bounds each response under the hit stream by the same
request's latency with an idle front end, so a change that slowed both
alike would pass it.
Hold at FF is +2.5 to +4.2 ps, since the repairs do not pad ends that meet
their margin and the stages read hold 1 to 4 ps looser than the sign-off
(run r30). The clock repair moves the SRAM clocks by up to 20 ps against
their arrival before it, in either direction. The derivative, which has
no clock repair, has its worst clock pin at 52.4 ps, 2.6 ps under the
limit. The padded hold form, release 1.6's, was not rebuilt on this
release. The derivative's share of cell area in the pair channels (22.5%,
run r21) and the delay cells on port input stages (run r31) were not
measured again. The floorplan drop estimate reads about 0.1 point high on
VSS and 0.3 point on VDD against the routed sign-off, for a cause not
found. Timing and power through the SRAMs rest on typical-only views and
the specification's macro power, and the DRC deck runs on a sample of each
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
that passed and failed. On a clean clone of commit a6a07c5 (release 1.9
with its documents) with an empty environment and home folder and nothing
else running, `.ci/run` ended `ci: 13 passed, 0 failed` after 23 min 40 s
of wall clock on this machine (15 cores), over the 20 minutes that CI aims
at (14 min 5 s on release 1.7); its steps run one after another, and the
cause of the longer run was not traced. Other targets:

| Target | What it does |
|---|---|
| `make` | synthesis, floorplan, placement, spare gates, clock tree, routing, fill, clock repair and GDS of the base, each hold repair checked at the stage's end |
| `make clock-repair` | the clock repair of the final database (`7_clock_repair`), base or grade |
| `make hold-check-fails` | the stage-end hold check on the base's routed database before its repair, which it must reject |
| `make signoff` | base, `eco1`, `eco2`, the 1000 MHz grade and the compact derivative to GDS, the release sign-off of all five against the committed `runs/signoff.csv`, every own check on each layout, and the hand-off views with their failure demonstrations |
| `make record` | the recorded groups of the sign-off on each of the five built layouts, writing their rows of `runs/signoff.csv`, after an intended change |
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
