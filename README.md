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
`r29_release_1_6`, which built and signed off all five from a clean
checkout of commit 7e09800, and equal those of release 1.5 (run
`r25_release_1_5`) on the same layouts. Each is read from the sign-off command's report unless the table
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

Release 1.6 is commit 7e09800. `make signoff` from a clean checkout of that
commit with an empty build folder, home folder and environment apart from
the search path (run r29) gave SIGNOFF PASS with `--release` on the base,
`eco1`, `eco2`, the 1000 MHz grade `djembe_ptw_g1000` and the compact
derivative `djembe_ptw_compact`, every own check passed on each layout with
the clock-path limit gated on all five, and the hand-off views of all five
were built and read back with no check failing, so `make signoff` ended with
status 0. The layouts are those of release 1.5, and every DEF kept its
checksum: base 56f72c1c, `eco1` 01d89957, `eco2` e233ecfb, grade 1292c083,
derivative 6fdf27bd, with the base before its repair at 049bbb19 and the
synthesized netlist at 0e200054. Nothing stands in `tb/pending` or
`signoff/pending`. Against release 1.5 (commit 729f18e) it changes the
following.

- The hand-off holds one flat constraint file for each mode and corner
  (`djembe_ptw_func_slow.sdc` and so on), each written with its corner
  alone loaded, so that every port budget counts from the register that
  the sign-off takes at that corner. Release 1.5 wrote one file a mode with
  both corners loaded, whose register read the base's port slacks up to
  5.0 ps looser than the sign-off at SS. Every configuration now reads back
  within 0.001 ps at SS and FF in both modes (runs r26 and r29). The
  integration notes (section 9.4) list the reference pins and say why one
  file a mode was not kept: the base's best single register misses the
  sign-off's arrivals by 1.66 ps. `make handoff-fails` takes release 1.5's
  register as a fault and rejects it at 5.0 ps, and `make signoff` now runs
  it.
- `eco1`'s bench covers review finding E1-7 with `region_event_fault`, which
  checks the outcome that hazard 7 states for the revision as it ships, and
  the held cases of `region_fault_order` now time the attached request's
  level 1 read against the first slot's release. Both run in the revision's
  fourth bench run and fail on mutants that release waiters early or never
  (`doc/test_plan.rst`, section 6.2). The RTL of the patch is unchanged.
- The base's record in `runs/signoff.csv` was written again on the released
  base (run r26), and the picture above is the released base after its
  clock repair.
- Run r27 traces the grade's sign-off skew (53.0 ps to 61.3 ps) to two
  gated banks of the replay queue that the repair's split drivers and
  resizes moved to both ends of the spread. Run r28 traces the compact
  derivative's `axi_arready` delay cell to the padding of the layout's
  hold repairs, which also sets a delay cell on the worst port path of the
  base and `eco2` (see the limitations below).

Later commits change only documents and run records.

Known limitations of the release: the attach rule of `eco1` awaits the lead
customer's approval (`doc/integration.rst`, section 10), and review finding
E1-7 (medium) stays open in the RTL. Requests that attached by region before
the slot's walk faulted still wait for `evt_ready` while the event port is
held, as hazard 7 states and `region_event_fault` now checks, and its fix
changes the fault order that awaits that approval (`doc/design_review.rst`).
Finding E1-12 is accepted with its measured slack: the flags of `eco1` sit
at the end of the merge path, whose worst path is the revision's worst at
+38.1 ps. The first form of the large-leaf check fails with seeds 2, 3, 6,
7 and 9 of the run `+test=fill_race,region_merge`, which sign-off runs with
seed 4 only, because it times the second walk by a read that depends on the
host walk cache. The held cases of `region_fault_order` failed on waiters
released 5 to 11 cycles early and, by their bound, fail on any released two
or more cycles early (not run), but a waiter released a single cycle early
passes, since its read then comes exactly at the bound
(`doc/test_plan.rst`, section 6.3). One mutant of the sign-off draw survives in all five, since it
changes only a same-cycle context read that the interface leaves free
(`doc/test_plan.rst`, section 5).
The layout's hold repairs pad ends that already meet their 5 ps margin and
put delay cells on port input buffers (run r28, `tools/README.rst`,
section 6). On the worst setup path of the base and `eco2` (`axi_rvalid`)
this costs 8.9 ps, and 16.7 ps on the derivative's (`axi_arready`). The fix,
hold repair of failing ends only with the delay cells freed only for it, is
listed for a later release and needs a rebuild of all five layouts.
The clock repair leaves hold at FF at +4.9 ps on the base and the
revisions and +5.9 ps on the grade, on a scan link and on the line
buffer's write data, and `u_guest_cache.u_way1` arrives 21.9 ps earlier at
SS than before (run r24). The grade's skew rose to 61.3 ps through two
gated banks of the replay queue that the repair's splits and resizes moved
apart (run r27), and the repair's own extraction reads the SRAM clock
arrivals 4.5 to 21 ps below the sign-off's after routing, a gap that was
not traced. The derivative meets the clock-path limit with 1.2 ps to spare
at its worst pin (the first buffers behind one clock gate of the walker),
and its placer put 22.5% of the cell area into the pair channels, against
12.1% on the base (specification, section 17.4).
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
that passed and failed. On a clean clone of commit 7e09800 with an empty
environment and home folder, `.ci/run` took 13 min 23 s of wall clock on
this machine (15 cores), with nothing else running, and ended `ci: 13
passed, 0 failed`, inside the 20 minutes that CI aims at, so its steps run
one after another. Other targets:

| Target | What it does |
|---|---|
| `make` | synthesis, floorplan, placement, spare gates, clock tree, routing, fill, clock repair and GDS of the base |
| `make clock-repair` | the clock repair of the final database (`7_clock_repair`), base or grade |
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
