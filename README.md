# Switch tile

`switch_tile` is one tile of a CXL 3 fabric switch: an eight-port,
input-queued virtual-channel router with credit flow control and up-down
routing on 12-bit fabric port IDs. Each port moves one 138-bit flit per cycle
in each direction at 900 MHz. Six VCs (three message classes, each in an up
and a down phase) share a 32-entry buffer per port, built from three
`fakeregfile_32x46` macros, so the tile holds 24 macros. A config agent
serves in-band management requests that write the route tables and read the
status counters. The tile is implemented flat in ASAP7, with every flit and
credit pin on the west edge where the port strip abuts.

<img src="doc/figures/switch_tile_layout.png" alt="Routed switch tile" height="300">

*Routed layout of run `ir_two_wires` (`make layout-figure`): the port strip on the west edge, three macro columns under the M9 straps, and the control region to the east.*

## Status

The tile is **not signed off**. The RTL is frozen (commit 253f85c) and the
layout reaches GDS with no router violation. The last whole sign-off run
(`signoff_full`, on the layout built by the scripts of commit fe4915f) passed
23 checks, among them setup and hold at every corner in both modes, DRC, LVS,
equivalence, gate-level simulation, power, mutants and coverage. It failed
static IR drop and the four checks that read the constraint audit, which timed
out after 60 minutes. The power grid and the bump model were then rebuilt
(commit e4ca007), and on that layout (run `ir_two_wires`) the grid,
macros, slack, routing, DRC, power and IR checks pass, with 1.46% and 2.39%
of drop (run `signoff_pdn2`); it has not had a whole run. Every open item is a
row of [signoff/pending](signoff/pending):

- the constraint audit (clocks, sdc, constrained, exceptions) has not
  finished; `patience = 3` is set for the next whole run, which is expected to
  take about three hours;
- `runs/signoff.csv` has no recorded row yet;
- in the four-state simulation of the routed netlist, `scan_out` stays unknown
  after reset, because most chains end on an unreset data register.

Stepping B (the metal-only respin) is not started. The IR figures rest on a
copy of the macro's Liberty view without the kit's placeholder internal
power, so that each macro draws the specification's 1.2 mW
([runs/static_ir.rst](runs/static_ir.rst)).

## Targets and results

Figures name the run that made them; runs are listed in [runs/runs.csv](runs/runs.csv).
Power and IR figures rest on the macro's typical-only view and the
specification's 1.2 mW a macro, so they are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock `core_clk`, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | slack at least 0 | +36.0 ps (func), met in shift; +42.3 ps on the current grid | `signoff_full`; `signoff_pdn2` |
| Hold at SS, TT and FF | slack at least 0 | +8.5 ps (FF); +6.8 ps on the current grid | `signoff_full`; `signoff_pdn2` |
| Throughput, uniform random full load | at least 5 flits per cycle | 5.06 flits per cycle | bench `workload` |
| Port to port, uncontested | at most 7 cycles | 5 cycles | bench `latency` |
| One VC, two VCs on a port | 0.625 and 1.0 flit per cycle (specification) | 0.625, 1.0 | bench `one_vc`, `two_vc` |
| Static IR drop per rail, 1.2 mW a macro | at most 3% | VDD 1.46%, VSS 2.39% (50.9 mW) | `signoff_pdn2` |
| SLVT share | at most 35% of cells | 2.0% | `make checks` on `route_final` |
| Port registers against the mean clock arrival | within 55 ps | -37.8 to -5.3 ps in, +27.3 to +48.8 ps out (slow) | `make clock-report` on `route_final` |
| Clock slew at typical | at most 60 ps | 40 ps | `make clock-report` on `route_final` |
| Spare cells | about 2% of cell area, each type within 20 um | 1.72%, every type within 11 um | `make checks` on `route_final` |
| Starting utilization, aspect | 47%, west edge 1.6 times the depth | 47.2%, 1.64 | `make checks` |
| Pins | west edge on M4 and M6 in strip order, clock, reset and scan south | as required | floorplan check |
| Signal layers | M1 to M7 | no signal above M7 | `signoff_full` routing |
| DRC, LVS | no class beyond a stock block's, clean | pass; DRC passes on the current grid | `signoff_full`; `signoff_pdn2` |
| Cells | about 48,000 and 24 macros | 49,959 placed cells without fill and taps, 24 macros (38,513 at synthesis) | `route_final` |
| Testbench coverage | 90% of lines and branches | 99.0% lines, 98.8% branches | `signoff_full` |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 | CI |

The RTL is frozen with 5,903 um2 of standard cells after the scan swap and
2,451 um2 of macros, which at 47% utilization and a 1.6 aspect ratio give a
core of 104.33 x 170.64 um and a die of 109.512 x 174.960 um (19,160 um2).

## Using the repository

You need the installed `signoff` command (the project's sign-off), the OpenROAD
flow scripts in `$FLOW_HOME`, and the synthesis, layout, simulation and
equivalence tools listed in [tools/README.rst](tools/README.rst), which also
says which tool runs each step. Every build result goes to `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: sign-off function checks, the flow through placement, placed checks, equivalence, early sign-off and the floorplan check |
| `make bench` | the testbench runs under the sign-off command |
| `make model` | the cycle model and the Murphi models (outside CI) |
| `make place`, `make cts`, `make route`, `make gds` | the layout stages; a stage is redone when the content of its inputs changes |
| `make checks` | the project's own checks: scan shift, four-state simulation, SLVT share, spare cells, outline |
| `make signoff` | rebuilds the layout to GDS and runs the whole sign-off |

## Documents

| Document | Contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | the specification: ports, formats, routing, allocation, link reset, config agent and registers |
| [doc/plan.rst](doc/plan.rst) | the implementation plan: pipeline, floorplan, clocking, scan, power and budgets |
| [doc/design_review.rst](doc/design_review.rst) | the review findings and the tests that cover them |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [doc/verification.rst](doc/verification.rst) | the testbench and its runs |
| [doc/models.rst](doc/models.rst) | the cycle model and the Murphi models |
| [runs/](runs/) | the table of runs and a record of each run that decided something |
