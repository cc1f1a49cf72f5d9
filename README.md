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

![Placed cells of the released base after its clock repair, drawn in run r26 from the layout of run r25: registers blue, logic green, hold cells orange, clock red, spares yellow](runs/r26_base_placement.png)

## Targets and results

The table gives each target of the specification against its measured figure
for the three revisions of the 900 MHz grade, the 1000 MHz grade and the
compact derivative. The figures come from the release run
`r25_release_1_5`, which built and signed off all five from a clean
checkout of commit 729f18e. Each is read from the sign-off command's report unless the table
names one of the project's own checks. The base and the 1000 MHz grade are
the layouts of runs `r07_rail_straps` and `r17_g1000_mesh` after the clock
repair of run `r24_clock_repair`, `eco1` and `eco2` are made on the
repaired base by the methods of runs `r13_eco1_splices` and `r09_eco2`, and
the compact derivative is the layout of run `r21_compact_first`. Where a
configuration's target differs, the limit column gives it.

| Target | Limit | Base | eco1 | eco2 | g1000 | compact | Source |
|---|---|---|---|---|---|---|---|
| Setup at SS, 5% OCV, 33 ps uncertainty, `clk` 1.111 ns (g1000 1.000 ns) | slack >= 0 | +44.4 ps | +38.1 ps | +46.1 ps | +20.4 ps | +36.4 ps | sign-off timing |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +4.9 ps | +4.9 ps | +4.9 ps | +5.9 ps | +10.9 ps | sign-off timing |
| Scan shift mode, both clocks at 10 ns | slack >= 0 | setup +4.59 ns | met | met | setup +4.59 ns | setup +4.63 ns | sign-off timing |
| Port budgets, fe / inv and evt / axi / ring | 445 / 500 / 610 ps / 4 ns (g1000 401 / 450 / 549 ps / 4 ns) | met, port skew 25.4 ps | met | met | met, port skew 13.7 ps | met, port skew 17.1 ps | sign-off clocks |
| Clock insertion delay at SS, macro clock pins counted | <= 350 ps | 262.8 ps latest, 223 ps mean | 262.8 ps | 262.9 ps | 280.5 ps latest, 225 ps mean | 263.9 ps latest, 229 ps mean | own `check-clock`, sign-off |
| Clock skew at SS | <= 80 ps | 51.8 ps (sign-off 46.6 ps) | 51.8 ps | 52.0 ps | 67.3 ps (sign-off 61.3 ps) | 35.6 ps (sign-off 32.6 ps) | own `check-clock`, sign-off |
| Clock-path transition at every clock pin, corner and mode | <= 55 ps | 51.4 ps | 51.4 ps | 52.5 ps | 51.2 ps | 53.8 ps | own `check-slew`, sign-off electrical |
| SLVT share of cells | <= 25% | 3.2% | 3.2% | 3.2% | 2.9% | 3.6% | own `check-vt` |
| Starting utilization | 46% (g1000 reported, compact 55%) | 46.00% | 46.00% | 46.00% | 46.01% | 55.00% | own `check-utilization` |
| Outline, 3:2 | 44,740 to 44,746 um2 (compact 37,564 to 37,571 um2) | 258.93 x 172.80 um, 44,743 um2 | same | same | same | 237.438 x 158.22 um, 37,567 um2 | sign-off goals |
| Static IR drop per rail, SRAMs at 6 and 3 mW (g1000 6.667 and 3.334 mW) | <= 2% | VDD 1.29%, VSS 1.85% | VDD 1.28%, VSS 1.85% | VDD 1.29%, VSS 1.85% | VDD 1.21%, VSS 1.66% | VDD 1.26%, VSS 1.86% | sign-off ir |
| Cells added or moved by a revision, against the repaired base | <= 300 | n/a | 63 (0 moved) | 127 (0 moved) | n/a | n/a | sign-off goals |
| Lookup rate in back-to-back hits | 100% | 100% | 100% | 100% | 100% | 100% | bench `workload` |
| Hit latency, accept to sample | <= 5 cycles | 5 | 5 | 5 | 5 | 5 | bench, assertion in every run |
| DRC, the flow's deck on a sample of the die's windows (94 of 468, compact 77 of 384) | clean | clean | clean | clean | clean | clean | sign-off drc |
| LVS as a trace of metal and vias to every cell pin, no device extracted, macros as black boxes | clean | clean | clean | clean | clean | clean | sign-off lvs |

Every configuration now carries the clock-path transition limit in its
sign-off modes, and the own clock-slew check gates it at every corner and
mode. The base and the grade meet it through a stage on their final routed
database (`make clock-repair`, specification section 12.6), which gives each
SRAM clock pin a driver path of its own, resizes or splits the drivers of
every net over the limit and repairs hold with buffers alone. Against
release 1.4 it takes the worst pin at SS from 124.3 ps to 51.4 ps on the
base and from 122.2 ps to 51.2 ps on the grade. The cost is setup on the
AXI4 read-data inputs, whose registers now clock earlier (base +69.3 ps to
+44.4 ps, grade +26.2 ps to +20.4 ps), and hold margin at FF (+12.6 ps to
+4.9 ps on the base), on a scan link and on the paths into the SRAMs.

Power on the workload is 83.9 mW at the typical corner for the base,
93.2 mW for the 1000 MHz grade and 84.1 mW for the compact derivative. It
counts the macros at the specification's figures, so it is an estimate, and
timing through the SRAMs rests on typical-only views derated by 10%.

## Status

Release 1.5 is commit 729f18e. `make signoff` from a clean checkout of that
commit with an empty build folder, home folder and environment apart from
the search path (run r25) gave SIGNOFF PASS with `--release` on the base,
`eco1`, `eco2`, the 1000 MHz grade `djembe_ptw_g1000` and the compact
derivative `djembe_ptw_compact`, and every own check passed on each layout
with the clock-path limit gated on all five. The hand-off views of all five
were built and read back, and 38 of the 40 read-back checks passed. The
base's timing read-back at SS failed in both modes, because its flat
constraints read port slacks up to 5.0 ps looser than the sign-off, against
a tolerance of 3 ps (run r25, section 3), so `make signoff` ended with
status 2. The DEFs before the clock repair keep their checksums (base
049bbb19, grade 9c372fb7), and so does the derivative's
final DEF (6fdf27bd). The released DEFs are new: base 56f72c1c, `eco1`
01d89957, `eco2` e233ecfb, grade 1292c083. Nothing stands in `tb/pending`
or `signoff/pending`. Against release 1.4 (commit ceeca8f) it changes the
following.

- The clock repair of the base and the grade (run r24, specification
  section 12.6), a scripted stage on their final routed database that
  writes `7_clock_repair`. It traces every clock pin over the limit, gives
  each SRAM clock pin two buffers of its own from the level above its old
  net, the first sized to keep the macro's arrival, and then resizes or
  splits by net from the top of the tree down, routing and extracting after
  each pass. It added 98 cells to the base (18 on macro paths, 4 split
  drivers, 76 hold buffers) and resized 23, and 215 to the grade (18, 22 and
  175) and resized 19. `eco1` and `eco2` are made on the repaired base, and
  their frozen tables came out unchanged.
- The limit enters the sign-off modes of the base, the revisions and the
  grade beside their mode files, and the repair stage, the own check and
  the hand-off constraints, not synthesis or the stages before the repair.
  The own clock-slew check gates every layout, and its demonstration fails
  the unrepaired base of release 1.4 (500 pins over in six scenes, worst
  124.3 ps).
- A new check reads each revision's frozen table for exceptions that name
  no removed or added cell (`make eco1-frozen`, `make check-frozen-names-fails`).
- The hand-off's GDS read-back stops at its start, naming `PYTHON_EXE`,
  when that Python cannot import the KLayout module, and its failure
  demonstrations show this on a missing interpreter and on one without its
  site packages.
- Run r23 traces the compact derivative's 33 ps lower setup slack on the
  `axi_arready` paths to its input buffer, which the repair behind the tree
  made the delay cell `HB2xp67` (55.0 ps against the base's `BUFx2` at
  34.7 ps). The layout is unchanged.
- The design review takes findings DR-23 to DR-29 of the repair's plan.

Later commits change only documents and run records.

Known limitations of the release: the attach rule of `eco1` awaits the lead
customer's approval (`doc/integration.rst`, section 10), and review finding
E1-7 (medium) is open. Requests that attached by region before the slot's
walk faulted still wait for `evt_ready` while the event port is held, and
its fix changes the fault order that awaits that approval
(`doc/design_review.rst`). Finding E1-12 is accepted with its measured
slack: the flags of `eco1` sit at the end of the merge path, whose worst
path is the revision's worst at +38.1 ps (+44.0 ps in release 1.4, where the
clock leaf that `exact_found_q` joins arrived later). The first form of the large-leaf
check fails with seeds 2, 3, 6, 7 and 9 of the run
`+test=fill_race,region_merge`, which sign-off runs with seed 4 only,
because it times the second walk by a read that depends on the host walk
cache. The held cases of `region_fault_order` cannot see a region waiter
released only a few cycles early (`doc/test_plan.rst`, section 6.3). One
mutant of the sign-off draw survives in all five, since it changes only a
same-cycle context read that the interface leaves free
(`doc/test_plan.rst`, section 5).
The base's hand-off constraints tie each port budget of `clk` to a
register whose late arrival at SS is 4.8 ps earlier than that of the
register the sign-off takes, so they read port paths up to 5.0 ps looser
at SS, and the base's hand-off read-back fails there (run r25). The repair
leaves hold at FF at +4.9 ps on the base and the revisions and
+5.9 ps on the grade, against +7.2 ps to +12.6 ps in release 1.4, on a scan
link and on the line buffer's write data, whose registers now clock earlier
while the SRAM keeps its arrival, and
`u_guest_cache.u_way1` arrives 21.9 ps earlier at SS than before (run
r24). The derivative meets the limit with 1.2 ps to spare at its worst pin
(the first buffers behind one clock gate of the walker), and its placer put
22.5% of the cell area into the pair channels, against 12.1% on the base
(specification, section 17.4). Its setup slack (+36.4 ps) is 33 ps below
the base of release 1.4 on the `axi_arready` paths, through a delay cell
that the repair behind the tree chose as the port's input buffer (run r23),
and that repair's choice was not traced further.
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
that passed and failed. On a clean clone of commit 729f18e with an empty
environment and home folder, `.ci/run` took 13 min 22 s of wall clock on
this machine (15 cores), with nothing else running, and ended `ci: 13
passed, 0 failed`, inside the 20 minutes that CI aims at, so its steps run
one after another. Other targets:

| Target | What it does |
|---|---|
| `make` | synthesis, floorplan, placement, spare gates, clock tree, routing, fill, clock repair and GDS of the base |
| `make clock-repair` | the clock repair of the final database (`7_clock_repair`), base or grade |
| `make signoff` | base, `eco1`, `eco2`, the 1000 MHz grade and the compact derivative to GDS, the figures of each revision, grade and derivative recorded, the release sign-off of all five, every own check on each layout, and the hand-off views |
| `make GRADE=g1000 TARGET`, `make g1000-TARGET` | any target of the base for the 1000 MHz grade, in `build/g1000` |
| `make GRADE=compact TARGET`, `make compact-TARGET` | any target of the base for the compact derivative, in `build/compact`, from the base's netlist and pin stage |
| `make floorplan-drop`, `make trial-route` | the static drop estimated on the floorplan, and a trial global route with its congestion map |
| `make eco1-layout`, `make eco2-layout` | a revision built on the repaired base (`eco/README.rst`) |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC and pin order of each revision, each read back |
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
