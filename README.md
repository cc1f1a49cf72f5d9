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
the SoC bin with DDR5-8000 (specification, section 16).

![Placed cells of the base: registers blue, logic green, hold cells orange, clock red, spares yellow](runs/r07_placement.png)

## Targets and results

The table gives each target of the specification against its measured figure
for the three revisions of the 900 MHz grade and for the 1000 MHz grade. The
figures come from the release run `r19_release_1_3`, which built all four
from a clean checkout of commit bc47b29. Each is read from the sign-off
command's report unless the table names one of the project's own checks. The
layouts are those of runs `r07_rail_straps` (base), `r13_eco1_splices`
(`eco1`), `r09_eco2` and `r17_g1000_mesh` (`g1000`), each with the DEF
checksum of its build in release 1.2 or run r18. Where the grade's target
differs, the limit column gives both.

| Target | Limit (900 / 1000 MHz) | Base | eco1 | eco2 | g1000 | Source |
|---|---|---|---|---|---|---|
| Setup at SS, 5% OCV, 33 ps uncertainty, `clk` 1.111 / 1.000 ns | slack >= 0 | +69.3 ps | +44.0 ps | +72.6 ps | +26.2 ps | sign-off timing |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +12.6 ps | +7.2 ps | +11.1 ps | +10.4 ps | sign-off timing |
| Scan shift mode, both clocks at 10 ns | slack >= 0 | setup +4.59 ns | met | met | setup +4.56 ns | sign-off timing |
| Port budgets, fe / inv and evt / axi / ring | 445 / 500 / 610 ps / 4 ns, and 401 / 450 / 549 ps / 4 ns | met, port skew 22.8 ps | met | met | met, port skew 28.7 ps | sign-off clocks |
| Clock insertion delay at SS, macro clock pins counted | <= 350 ps | 285.9 ps latest, 227 ps mean | same tree | same tree | 282.7 ps latest, 225 ps mean | own `check-clock`, sign-off |
| Clock skew at SS | <= 80 ps | 70.0 ps (sign-off 58.6 ps) | same tree | same tree | 71.7 ps (sign-off 53.0 ps) | own `check-clock`, sign-off |
| SLVT share of cells | <= 25% | 3.2% | 3.2% | 3.2% | 2.9% | own `check-vt` |
| Starting utilization | 46%, reported for g1000 | 46.00% | 46.00% | 46.00% | 46.01% | own `check-utilization` |
| Outline, 3:2 | 44,740 to 44,746 um2 | 258.93 x 172.80 um, 44,743 um2 | same | same | same | sign-off goals |
| Static IR drop per rail, SRAMs at 6 and 3 mW / 6.667 and 3.334 mW | <= 2% | VDD 1.28%, VSS 1.85% | VDD 1.28%, VSS 1.85% | VDD 1.28%, VSS 1.85% | VDD 1.21%, VSS 1.66% | sign-off ir |
| Cells added or moved by a revision | <= 300 | n/a | 62 (0 moved) | 127 (0 moved) | n/a | sign-off goals |
| Lookup rate in back-to-back hits | 100% | 100% | 100% | 100% | 100% | bench `workload` |
| Hit latency, accept to sample | <= 5 cycles | 5 | 5 | 5 | 5 | bench, assertion in every run |
| DRC, the flow's deck on 94 of the die's 468 windows | clean | clean | clean | clean | clean | sign-off drc |
| LVS as a trace of metal and vias to every cell pin, no device extracted, macros as black boxes | clean | clean | clean | clean | clean | sign-off lvs |

Power on the workload is 83.8 mW at the typical corner for the base and
93.0 mW for the 1000 MHz grade. It counts the macros at the specification's
figures, so it is an estimate, and timing through the SRAMs rests on
typical-only views derated by 10%.

## Status

Release 1.3 is commit bc47b29. Its `make signoff` from a clean checkout (run
r19) gave SIGNOFF PASS with `--release` on the base, `eco1`, `eco2` and the
1000 MHz grade `djembe_ptw_g1000`, every own check passed on each layout, and
the hand-off views of all four were built and read back. The final DEFs of
the base, `eco1` and `eco2` have the checksums of run r15, and the grade's
that of run r18. Nothing stands in `tb/pending` or `signoff/pending`. Against
release 1.2 (commit 735fb11) it changes the following.

- The 1000 MHz grade (runs r16 to r18, specification section 16). It is
  synthesized for 1.000 ns from the same RTL and takes the 900 MHz core, so
  its starting utilization is 46.01%. Its M8 supply straps are 2.0 um wide
  for 1.2 um, because the SRAM power of the grade took the VSS drop at the
  west TLB way to 2.05% on the 900 MHz grid. The bump feed points, pins,
  spare groups, scan and clock gating are those of the 900 MHz grade. The
  port budgets and periods of both grades are in `constraints/grade_900.sdc`
  and `constraints/grade_1000.sdc`, and the 900 MHz modes moved to
  `signoff/djembe_ptw.modes.toml`, with the 900 MHz layouts unchanged.
- A design review of the `eco1` form that shipped in 1.2 worked six cases
  and found no fault in the RTL. Its findings E1-12 to E1-14 corrected the
  fault order that the specification, the interface and the integration
  notes gave while `fe_rsp_ready` is low, and the `eco1` bench took the test
  `region_fault_held` for it. The RTL of `eco1` and its edit are unchanged.
- The large-leaf check of `region_level2` gained a second form, timed by the
  second walk's first read (`doc/test_plan.rst`, section 6.3).
- `tools/README.rst` records that the equivalence checker gives no classes
  of equal inner nets, so ABC's SAT sweep stays in the revision edit.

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
mutant of the sign-off draw survives in all four, since it changes only a
same-cycle context read that the interface leaves free
(`doc/test_plan.rst`, section 5). Timing and power through the SRAMs rest
on typical-only views and the specification's macro power, and the DRC
deck runs on 94 of the die's 468 windows.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants
checks on the base and on each revision's patched sources, then synthesis
through global placement, the floorplan and scan check (and its demonstration
on a bad input), the sign-off command's early checks on the placed design, and
the equivalence proof of the placed netlist against the RTL. It then takes the
1000 MHz grade through synthesis and placement, with its floorplan check,
early checks and proof. Its last line counts the steps that passed and
failed. On a clean clone of commit b966cf6 with an empty environment and home
folder, `.ci/run` took 847 s of wall clock on this machine (15 cores) and
ended `ci: 10 passed, 0 failed`, inside the 20 minutes that CI aims at, so
its steps run one after another. That clone lay outside the project's folder,
so the lock check found no lock there and was not applicable, and other
sign-off jobs ran on the machine at the same time. Other targets:

| Target | What it does |
|---|---|
| `make` | synthesis, floorplan, placement, spare gates, clock tree, routing, fill and GDS of the base |
| `make signoff` | base, `eco1`, `eco2` and the 1000 MHz grade to GDS, the figures of each revision and of the grade recorded, the release sign-off of all four, every own check on each layout, and the hand-off views |
| `make GRADE=g1000 TARGET`, `make g1000-TARGET` | any target of the base for the 1000 MHz grade, in `build/g1000` |
| `make eco1-layout`, `make eco2-layout` | a revision built on the routed base (`eco/README.rst`) |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC and pin order of each revision, each read back |
| `make check-own` | clock tree, clock slew, Vt mix, utilization, X and scan checks |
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
| `signoff/` | sign-off configurations of the three revisions and the locked limits |
| `doc/` | specification, interface, integration notes, test plan and design review |
| `runs/` | table and records of the layout runs |
| `tools/` | tool invocations, synthesis script and tool versions |
| `tests/cases/` | bad inputs on which the own checks are seen to fail |
