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

*Routed layout of run `signoff_main` (`make layout-figure`): the port strip on the west edge, three macro columns under the M9 straps, and the control region to the east.*

## Status

**Stepping A is signed off.** The whole run `signoff_record` ended with
`SIGNOFF PASS switch_tile: 28 passed` (frozen, antenna, rebuilt, levels and
faults not applicable), on the layout that `make signoff` built from the
scripts of commit 3366479, with the testbench of commit 57ec467, and it wrote
[runs/signoff.csv](runs/signoff.csv). The run before it, `signoff_main`,
passed the same checks and failed only on the pending rows that the
constraint audit had needed ([runs/signoff_main.rst](runs/signoff_main.rst)).
The project's own checks (`make checks CHECK_STAGE=6_final`) pass on that
layout. The testbench has since gained directed cases, which pass on both
steppings and in CI.

Stepping B, the metal-only respin, is built by `make stepping-b-final` with
spare cells only and is **not signed off**. Equivalence proves every register
of the routed stepping B netlist against the synthesized patched RTL, all
twelve bench runs pass with `+stepping=b` on the patched RTL and on the routed
netlist, and every GDS layer through M1 is the same in both steppings
(`make check-lower-layers`). Its open items are rows of
[signoff/pending](signoff/pending):

- setup misses by 162 ps at the slow corner (run `signoff_b_eq`): the spare
  gates of change 1 cost about 130 ps in the allocation loop, which stepping A
  left with 28 ps, and the flag's set path of change 2 crosses the tile from
  the route compare. No cell may be added or resized in the respin, so the
  remedy is a reserve in a new stepping A layout;
- the frozen check counts the VIA12 landings of the rerouted nets on M1 pins
  as M1 changes (a `tool:` row); the mask comparison stands in.

Stepping B has had no whole sign-off run; its lock, design, bench, frozen,
equivalence, electrical and slack checks were run alone
([runs/stepping_b.rst](runs/stepping_b.rst)). The IR figures rest on a copy
of the macro's Liberty view without the kit's placeholder internal power, so
that each macro draws the specification's 1.2 mW
([runs/static_ir.rst](runs/static_ir.rst)).

## Targets and results

Figures name the run that made them; runs are listed in [runs/runs.csv](runs/runs.csv).
Power, IR and the paths through the macros rest on the macro's typical-only
view and the specification's 1.2 mW a macro, so they are estimates.

| Target | Limit | Stepping A | Stepping B | Run |
|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | slack at least 0 | +27.8 ps (func), met in shift | -162 ps | `signoff_main`; `signoff_b_eq` |
| Hold at SS, TT and FF | slack at least 0 | +5.1 ps (FF) | +5.2 ps | `signoff_main`; `signoff_b_eq` |
| Throughput, uniform random full load | at least 5 flits per cycle | 5.06 flits per cycle | 5.11 | bench `workload` |
| Port to port, uncontested | at most 7 cycles | 5 cycles | 5 cycles | bench `latency` |
| One VC, two VCs on a port | 0.625 and 1.0 flit per cycle (specification) | 0.625, 1.0 | 0.625, 1.0 | bench `one_vc`, `two_vc` |
| Static IR drop per rail, 1.2 mW a macro | at most 3% | VDD 1.73%, VSS 2.40% (50.9 mW) | not run | `signoff_main` |
| SLVT share | at most 35% of cells | 2.0% | same cells | `make checks` |
| Port registers against the mean clock arrival | max of 5% of the period and 30 ps | 52.4 ps at SS (bar 55.6) | not run | `signoff_main` |
| Clock slew at typical | at most 60 ps | 39.4 ps | not run | `signoff_main` |
| Spare cells | about 2% of cell area, each type within 20 um | 1.72%, every type within 11 um | 58 gates and 1 flop used | `make checks`; `signoff_b_eq` |
| Respin changes | up to 30 gates each, 1 spare flop, spares only, nothing through M1 changed | | 30 and 28 gates, 1 flop, no cell added, moved or resized, masks through M1 equal, every register proved equivalent | `signoff_b_eq`, `make check-lower-layers` |
| Starting utilization, aspect | 47%, west edge 1.6 times the depth | 47.2%, 1.64 | same | `make checks` |
| Pins | west edge on M4 and M6 in strip order, clock, reset and scan south | as required | unchanged | floorplan check, frozen |
| Signal layers | M1 to M7 | no signal above M7, no M1 wire | same | `signoff_main` routing |
| DRC, LVS | no class beyond a stock block's, clean | pass | not run | `signoff_main` |
| Cells | about 48,000 and 24 macros | 50,052 placed cells, 24 macros (38,489 at synthesis) | same | `signoff_main` |
| Testbench coverage | 90% of lines and branches | 100%, 100% | not run | `signoff_main` |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 | not run | `signoff_main` |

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
| `make ci` | the test command that CI runs: sign-off function checks of both steppings, the flow through placement, placed checks, equivalence, early sign-off and the floorplan check |
| `make bench` | the testbench runs under the sign-off command |
| `make model` | the cycle model and the Murphi models (outside CI) |
| `make place`, `make cts`, `make route`, `make gds` | the layout stages; a stage is redone when the content of its inputs changes |
| `make checks` | the project's own checks: scan shift, four-state simulation, SLVT share, spare cells, outline |
| `make signoff` | rebuilds the layout to GDS and runs the whole sign-off |
| `make views`, `make views-b` | the hand-off views of each stepping: GDS, LEF, Liberty for the slow and fast corners, netlist, SPEF and SDC per mode, under `build/views/` |
| `make stepping-b-final`, `make signoff-b` | the stepping B change on the routed stepping A database, and its whole sign-off |
| `make check-lower-layers` | every GDS layer through M1 compared between the steppings |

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
