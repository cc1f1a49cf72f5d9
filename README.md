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
`fakeram7_64x256` line buffer) and 40,753 synthesized standard cells.

![Routed layout of djembe_ptw](runs/djembe_ptw_final.png)

## Targets and results

The table gives each target of the specification against its measured figure.
The figures come from run `r04_hold_on_extract` (see `runs/`), on the commit
that adds this table, read from the sign-off command's report unless the
table names one of the project's own checks. That run of the whole sign-off
command ended in SIGNOFF PASS, and every own check passed.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock `clk`, setup at SS, 5% OCV, 33 ps uncertainty | 1.111 ns, slack >= 0 | +51 ps | sign-off timing |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +12.9 ps | sign-off timing |
| Scan shift mode, both clocks at 10 ns | slack >= 0 | met, setup +4.6 ns | sign-off timing |
| Ring clock `ring_clk` | 10 ns | met | sign-off timing |
| Port budgets (fe 445 ps, inv and evt 500 ps, axi 610 ps, ring 4 ns) | as stated | met, port skew 16 ps | sign-off timing |
| Clock insertion delay at SS, macros' clock pins counted | <= 350 ps | 253 ps at the latest sink, 217 ps mean | own `check-clock`, sign-off clocks |
| Clock skew at SS | <= 80 ps | 35.9 ps (sign-off 31.6 ps) | own `check-clock`, sign-off clocks |
| SLVT share of cells | <= 25% | 4.4% (LVT 7.1%, RVT 88.5%) | own `check-vt` |
| Starting utilization, synthesized cells and macros over the core | 46% | 46.00% | own `check-utilization` |
| Outline | 3:2 | die 258.93 x 172.80 um (1.498) | floorplan check |
| Static IR drop per rail | <= 2% | 1.95% | sign-off ir |
| Routing layers | signal M1 to M7, M8 and M9 supply | met | floorplan check, sign-off routing |
| Lookup rate in back-to-back hits | 100% | 100% | bench `workload` |
| Hit latency, accept to sample | <= 5 cycles | 5 | bench `workload`, assertion in every run |
| DRC and LVS | clean | 0 violations beyond stock markers, LVS clean | sign-off decks |

Power on the workload is 83.9 mW at the typical corner. It counts the macros
at the specification's 6 mW and 3 mW, so it is an estimate, and timing through
the SRAMs rests on typical-only views derated by 10%.

## Status

The base revision is signed off: the whole sign-off command gave SIGNOFF PASS
on it in run r04, and `signoff/pending` is empty. The RTL is frozen at 24 walk
slots, and the outline is fixed at 258.93 x 172.80 um. The two functional
changes after netlist freeze (the region merge and the per-slot no-fill flag)
are not yet made, so the job of three signed-off revisions and the hand-off
views is still open. A trial of the region merge on the frozen RTL added 36
cells to the slot table (run r05).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants
checks, then synthesis through global placement, the floorplan and scan check
(and its demonstration on a bad input), the sign-off command's early checks on
the placed design, and the equivalence proof of the placed netlist against the
RTL. Other targets:

| Target | What it does |
|---|---|
| `make` | synthesis, floorplan, placement, clock tree, routing, fill and GDS |
| `make signoff` | the whole sign-off of the routed base, then every own check |
| `make check-own` | clock tree, clock slew, Vt mix, utilization, X and scan checks |
| `make model` | the Murphi protocol models (needs Debian's `rumur`; not in CI) |
| `make units` | cell count by unit, from a synthesis that keeps the hierarchy |

Each stage saves its database under `build/` and is redone only when the
content of its inputs changes.

## Tools

The project needs the `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools described with their
versions in `tools/README.rst`, OpenROAD (pictures and own checks), KLayout
(GDS merge), Verilator, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `sim/` | behavioural models of the SRAM macros and the clock-gate cell |
| `tb/` | self-checking top-level testbench and reference model |
| `model/` | Murphi models of the merge, replay and invalidation rules |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing and fill stages |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table and records of the layout runs |
| `tools/` | tool invocations, synthesis script and tool versions |
| `tests/cases/` | bad inputs on which the own checks are seen to fail |
