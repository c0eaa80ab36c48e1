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

<img src="doc/figures/switch_tile_floorplan.png" alt="Switch tile floorplan" height="300">

*Stepping A as routed for runs `signoff_respin` and `release_run_a` (the same layout), wiring and power grid hidden (`make floorplan-figure`): the port strip in eight rows on the west edge, three columns of eight buffer macros (cyan) with the crossbar channels between them, the control region to the east, and the spare cell clusters (magenta).*

## Status

**Stepping A is signed off.** The run for release 1.4, `make signoff` from a
clean clone of commit `ee50b20` with an empty `build/` (run `release_14`,
[runs/release_14.rst](runs/release_14.rst)), rebuilt the three steppings, the
1 GHz grade and the compact derivative and ended for stepping A with `SIGNOFF
PASS switch_tile: 28 passed` (lock, frozen, antenna, rebuilt, levels and faults
not applicable), the record of [runs/signoff.csv](runs/signoff.csv) included.
The clone had no locked limits beside it during that sign-off, and the lock
check, run alone on the same clone afterwards, passed. Its figures equal those
of releases 1.1 to 1.3 in every digit, its routed layout is theirs to the
byte, and the project's own checks pass on it. Its layout keeps a reserve for the respin: placement and repair work
with 150 ps more setup uncertainty on the allocation loop than sign-off does,
the spare gates are SLVT, and the control region holds spares of twice the
drive ([runs/respin_reserve.rst](runs/respin_reserve.rst)).

**Steppings B and C are not signed off, each with one open item that is a
fault of the sign-off command.** The same run ended with `SIGNOFF OPEN
switch_tile-b: 28 passed; open: frozen` and `SIGNOFF OPEN switch_tile-c: 28
passed; open: frozen`, both record checks included, and the lock check run
alone passed for both. The frozen check counts
the VIA12 landings of the rerouted nets on M1 pins as M1 changes (165 nets
in stepping B, 53 more in stepping C), although the landings lie inside the
pins and no stepping has an M1 wire. The `tool:` rows in
[signoff/pending](signoff/pending) keep them open, and `make
check-lower-layers` stands in: every GDS layer through M1 of steppings B and C
is the same as stepping A's, and the check refuses a copy with one more M1
shape. Everything else passes: setup and hold in both modes at every corner,
equivalence of every register with the synthesized patched RTL of each
stepping, the twelve bench runs on the routed netlists, and no cell added,
removed, resized or moved (`make check-eco-counts`). The project's own checks
pass on both in the same run (`make stepping-checks`): the scan shift through
every chain of the routed netlist, with each chain holding stepping A's flops
in stepping A's order, and the four-state runs of the patched RTL and the
routed netlist. The check refuses a copy of stepping B with two scan inputs
swapped and one with two flops of a chain exchanged
([runs/stepping_checks.rst](runs/stepping_checks.rst)).

Stepping C makes the class priority of stepping B switchable in band:
`MGMT_ID` bit 31 (`CLASS_RR`) resets to 0, which keeps stepping B's rule, and
a write of 1 turns the input stage back to round-robin between the classes
([doc/interface.rst](doc/interface.rst), section Class rule bit). It is a
metal-only change of the routed stepping B database with one spare flop and
10 spare gates ([runs/stepping_c.rst](runs/stepping_c.rst)).

**The 1 GHz speed grade (`switch_tile_1ghz`) is signed off at 1.000 ns,
with 0.15 ps of setup slack to spare.** In the same run its whole sign-off
ended with `SIGNOFF PASS switch_tile_1ghz: 30 passed`, the lock and record
checks included, which compared its figures with the row that its first recorded
run wrote (run `grade_1ghz_record`,
[runs/grade_1ghz_signoff.rst](runs/grade_1ghz_signoff.rst)); every figure is
the same. The grade is a new layout of stepping C's function that drops
into the same slot: the same die, pins and strip order, held by a [frozen]
table against stepping A's routed layout ([doc/plan.rst](doc/plan.rst),
section Speed grade 1 GHz). Its RTL is stepping C's, unchanged. A route
compute restructure was tried and withdrawn, because the grade signs off
without it and it cost the allocation loop 18 ps at global route
([runs/grade_route_compute.rst](runs/grade_route_compute.rst)). The layout
gains a scripted reset tree from the south pin, placement reserves on the
loop and the reset, more spares and a tighter skew bound
([runs/gap_1ghz.rst](runs/gap_1ghz.rst),
[runs/grade_trials.rst](runs/grade_trials.rst)). In release 1.2 the
routed setup slack on the registers that a grant loads was 38.9 ps against
the aim of 40 ps, at one agent register. Release 1.3 carries a change in the
grade's final stage that gives that register's last cell the SLVT flavour,
which takes it to 47.5 ps without moving a wire, and every own check passes
on the grade (runs `grade_loop_change` and `release_13`,
[runs/grade_loop_change.rst](runs/grade_loop_change.rst)).

**The compact derivative (`switch_tile_compact`) is signed off in 15.2% less
area.** In the release 1.4 run its whole sign-off ended with `SIGNOFF PASS
switch_tile_compact: 30 passed`, the lock and record checks included, against
the figures that run `release_13_compact` first recorded. It is a new layout of stepping C's patched RTL,
unchanged, at 900 MHz in a die of 92.880 x 174.960 um (16,250 um2, against the
goal of 16,286 um2 and stepping A's 19,160 um2). The die height, the west edge
and every west pin are stepping A's, held by a [frozen] table against
stepping A's routed layout, so the tile abuts the same port strip; only the 35
south pins move. Its region widths were derived from the wires and cells that
stepping A's global route measured by region and port row
([runs/compact_demand.rst](runs/compact_demand.rst)): at 70% density the
derivation asked for a die 94.62 um deep, so the goal was kept and channel 2
and the control region take their cells at about 74%. The first floorplan at
the goal routed with no vertical overflow and met every own check
([runs/compact_floorplan.rst](runs/compact_floorplan.rst),
[doc/plan.rst](doc/plan.rst), section Compact derivative).

Every figure below comes from run `release_14` on commit `ee50b20`. Every
figure of the five designs equals run `release_13`, those of steppings A, B
and C equal runs `release_11` and `release_12` too, and those of the grade
equal run `grade_loop_change`. Power, IR and the paths through the
macros rest on the macro's typical-only view and the limits' 1.2 mW a macro
(1.334 mW in the grade), so they are estimates.

## Targets and results

Runs are listed in [runs/runs.csv](runs/runs.csv). The own checks, the change count and the mask comparison ran in the same run.

| Target | Limit | Stepping A (`release_14_a`) | Stepping B (`release_14_b`) | Stepping C (`release_14_c`) | 1 GHz grade (`release_14_1ghz`) | Compact derivative (`release_14_compact`) |
|---|---|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | slack at least 0 | +60.5 ps (func), met in shift | +20.7 ps (func), met in shift | +16.8 ps (func), met in shift | +0.15 ps at 1.000 ns (func), met in shift | +39.3 ps (func), met in shift |
| Hold at SS, TT and FF | slack at least 0 | +8.2 ps (FF) | +4.7 ps (FF) | +5.3 ps (FF) | +8.1 ps (FF) | +10.2 ps (FF) |
| Throughput, uniform random full load | at least 5 flits per cycle | 5.06 flits per cycle | 5.11 | 5.11 (`CLASS_RR` at 0) | 5.11 | 5.11 (`CLASS_RR` at 0) |
| Port to port, uncontested | at most 7 cycles | 5 cycles | 5 cycles | 5 cycles | 5 cycles | 5 cycles |
| One VC, two VCs on a port | 0.625 and 1.0 flit per cycle (specification) | 0.625, 1.0 | 0.625, 1.0 | 0.625, 1.0 | 0.625, 1.0 | 0.625, 1.0 |
| Static IR drop per rail, 1.2 mW a macro | at most 3% | VDD 1.29%, VSS 2.39% | VDD 1.29%, VSS 2.39% | VDD 1.29%, VSS 2.39% | VDD 1.49%, VSS 2.65% (1.334 mW a macro) | VDD 1.45%, VSS 2.58% |
| Power, bench workload | (estimate) | 51.2 mW | 51.3 mW | 51.3 mW | 56.5 mW at 1,000 MHz | 51.3 mW |
| SLVT share | at most 35% of cells | 11.0% (`make checks`) | same cells | same cells | 18.0% (`make grade-checks`) | 9.6% (`make compact-checks`) |
| Port registers against the mean clock arrival | max of 5% of the period and 30 ps | 53.9 ps at SS (bar 55.6) | 53.6 ps | 53.6 ps | 47.97 ps at SS (bar 50) | 51.9 ps at SS (bar 55.6) |
| Clock slew at typical | at most 60 ps | 35.5 ps | 35.5 ps | 35.5 ps | 38.4 ps | 39.7 ps |
| Spare cells | about 2% of cell area, each type within 20 um | 1.60%, every type within 11.7 um (`make checks`) | 54 of 936 spare cells used | 65 of 936 spare cells used | 2.22% (aim 1.8% to 2.4%), every type within 20 um; none used | 1.97% (aim 1.8% to 2.4%), every type within 20 um; none used |
| Respin changes | up to 30 gates each, 1 spare flop, spares only, nothing through M1 changed | | 24 and 29 gates, 1 flop (`make check-eco-counts`); 0 cells added, removed, resized or moved; masks through M1 equal (`make check-lower-layers`) | change 3: 10 gates, 1 flop; 0 cells added, removed, resized or moved against stepping B; masks through M1 equal to stepping A's | ||
| Equivalence | every register | with the synthesized RTL | with the synthesized patched RTL | with the synthesized patched RTL | with the synthesized RTL | with the synthesized RTL (stepping C's) |
| Starting utilization, aspect | 47%, west edge 1.6 times the depth | 47.2%, 1.64 (`make checks`) | same | same | 47.4%, 1.64 (released outline) | 56.2%, 1.88 (its own outline, R36) |
| Die area (frozen outline) | at most 19,161 um2 | 19,160 um2 | 19,160 um2 | 19,160 um2 | 19,160 um2 (frozen against stepping A) | 16,250 um2 against its goal of at most 16,286 um2 (15.2% under stepping A) |
| Pins | west edge on M4 and M6 in strip order, clock, reset and scan south | as required | unchanged (frozen) | unchanged (frozen) | as stepping A (frozen) | west edge as stepping A (frozen); south pins by the released rule on the shorter core |
| Signal layers | M1 to M7 | no signal above M7, no M1 wire | same | same | same | same |
| DRC, LVS | no class beyond a stock block's, clean | pass | pass | pass | pass | pass |
| Cells | about 48,000 and 24 macros | 50,810 placed cells, 24 macros (38,449 at synthesis) | same cells (38,581 at synthesis of the patched RTL) | same cells (38,575 at synthesis of the patched RTL) | 51,629 placed cells, 24 macros (38,980 at synthesis) | 52,813 placed cells, 24 macros (38,575 at synthesis) |
| Testbench coverage | 90% of lines and branches | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | 28 of 30, 19 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 |
| Setup slack on the registers a grant loads (the grade's loop reserve) | 40 ps at 1.000 ns (aim) | | | | 47.5 ps (`make grade-loop-reserve`); 38.9 ps in release 1.2 | 158.3 ps at 1.111 ns (`make compact-loop-reserve`) |

The RTL is frozen with 5,903 um2 of standard cells after the scan swap and
2,451 um2 of macros, which at 47% utilization and a 1.6 aspect ratio give a
core of 104.33 x 170.64 um and a die of 109.512 x 174.960 um (19,160 um2).

## Release 1.0

Release 1.0 is commit `0347df1`, the first release of steppings A and B. It holds the
stepping A RTL and testbench, the constraints of the `func` and `shift` modes,
the scripts that build the layout to GDS and the views, and the sign-off
configurations. Stepping B is held as a patch of the RTL
([eco/stepping_b.patch](eco/stepping_b.patch)), the testbench's `+stepping=b`
runs, and the two change scripts that
`make stepping-b-final` runs on the routed stepping A database. No view is
committed, so you build them from that commit with `make views views-b`. It
differs from commit `4ddecf8`, on which the release run was made, only in
documents and run records, so the release run's figures hold for it.

Open at 1.0:

* Stepping B is not signed off by the command. Its one open item is the
  frozen check's M1 row, a fault of the check, and `make check-lower-layers`
  stands in for it.
* In stepping B no run reaches three lines of `input_unit.sv` (coverage
  99.4%). The verification guide gives the cause.
* Mutants 17, 23, 93 and 101 survive, as the verification guide lists.
* Power, IR drop and the paths through the macros rest on the macro's
  typical-only view, so they are estimates.

Since 1.0, the partner 6 reset of the `all_vcs` run aims two VCs at one
down port, so that stepping B reaches those three lines too. Both steppings now
cover every line and branch, with the same mutant counts (run
`bench_close_mark`, [runs/bench_close_mark.rst](runs/bench_close_mark.rst)).
With the changed testbench (commit `f68f6cb`) and the build of the release
run, `signoff run --release` passed again for stepping A (run
`close_mark_release_a`), and the whole stepping B run ended with `SIGNOFF OPEN
switch_tile-b: 29 passed; open: frozen` (run `close_mark_signoff_b`). Every
other figure equals the release's.

## Release 1.1

Release 1.1 is commit `565fe1c`. The next commit brings this README up to
date with it and changes nothing else. The release adds stepping C: the patch
[eco/stepping_c.patch](eco/stepping_c.patch) on the stepping B RTL, the
change script that `make stepping-c-final` runs on the routed stepping B
database, its sign-off configuration
([signoff/switch_tile_c.toml](signoff/switch_tile_c.toml)), the testbench's
`+stepping=c` cases and the specification of `CLASS_RR`, with its review
(R19 to R29 of [doc/design_review.rst](doc/design_review.rst)). Its RTL,
scripts and layout are those of commit `3cd7f0f`, on which run `release_11`
rebuilt and signed off the three steppings. After that run, the testbench
gained the review's directed cases (R23 to R28), which pass with full
coverage and the same mutant counts in every stepping (run `review_cases`,
[runs/review_cases.rst](runs/review_cases.rst)) and on the routed netlists
(run `gatesim_review`), and the specification's discard window of the
agent's response was corrected to the design. Build the views with `make
views views-b views-c`.

Open at 1.1:

* Steppings B and C are not signed off by the command. The one open item of
  each is the frozen check's M1 row, a fault of the check, and `make
  check-lower-layers` stands in for it.
* Mutants 17, 23, 93 and 101 survive, as the verification guide lists.
* Power, IR drop and the paths through the macros rest on the macro's
  typical-only view, so they are estimates.
* The order in which software writes `CLASS_RR` across the tiles of a chip
  (R25) has no chip-level run.

## Release 1.2

Release 1.2 is commit `1876655`, on which run `release_12` rebuilt the three
steppings and the 1 GHz grade from a clean clone and ran their whole sign-offs
and every own check ([runs/release_12.rst](runs/release_12.rst)). Until commit
`244e36f`, the commits after it changed only documents and run records (see
Since release 1.2). The release adds the 1 GHz speed grade as a fourth design:
its constraints, layout settings and hooks under `constraints/grade_1ghz` and
`flow/grade_1ghz`, chosen by `GRADE=1ghz`, its sign-off configuration
([signoff/switch_tile_1ghz.toml](signoff/switch_tile_1ghz.toml)) with the
locked limits, and the plan's speed grade section with its review (R30 to R34
of [doc/design_review.rst](doc/design_review.rst)). Nothing that steppings A,
B and C build from has changed since release 1.1 (`make
check-release-inputs`); the make files gained targets and variables whose
defaults keep the released builds, and the record checks of steppings A, B and
C in the release run show their figures unchanged (R32). Their routed layouts
are those of release 1.1 to the byte. Build the views with `make views views-b
views-c views-1ghz`.

Open at 1.2:

* The grade's loop reserve is 38.9 ps against the aim of 40 ps, at
  `u_agent.link_lost` (R34); `make signoff` reports it as its one failed
  step.
* The grade's setup slack is 0.15 ps, on the reset into an agent clock gate.
* Steppings B and C are not signed off by the command. The one open item of
  each is the frozen check's M1 row, a fault of the check, tried again with
  signoff 1.6d in the release run with the same result; `make
  check-lower-layers` stands in for it.
* Mutants 17, 23, 93 and 101 survive in stepping C and the grade, as the
  verification guide lists.
* Power, IR drop and the paths through the macros rest on the macro's
  typical-only view, so they are estimates.
* The order in which software writes `CLASS_RR` across the tiles of a chip
  (R25) has no chip-level run.

## Release 1.3

Release 1.3 is commit `a367c81`, on which run `release_13` rebuilt the three
steppings, the 1 GHz grade and the compact derivative from a clean clone and
ran their whole sign-offs and every own check
([runs/release_13.rst](runs/release_13.rst)). The commits after it change only
documents and run records. The release carries the grade's loop reserve
change of commit `244e36f`, and adds the compact derivative as a fifth design:
its outline, settings and hooks under `flow/compact`, chosen by
`DERIVATIVE=compact`, its sign-off configuration
([signoff/switch_tile_compact.toml](signoff/switch_tile_compact.toml)) with the
locked limits, its own outline check, the demand measurement (`make demand`),
and the plan's compact derivative section with its review (R35 to R39 of
[doc/design_review.rst](doc/design_review.rst)). Nothing that steppings A, B
and C or the grade build from has changed since commit `7a68df4` (`make
check-derivative-inputs`), their record checks in the release run show their
figures unchanged, and the routed layouts of steppings A, B and C are those of
releases 1.1 and 1.2 to the byte. `make signoff` now builds the three layouts
side by side and runs the own checks beside the sign-offs; it took 262
minutes. CI runs in four lanes side by side and took 641 s from a fresh clone
while the release run shared the machine, against 1,443 s before. Build the
views with `make views views-b views-c views-1ghz views-compact`.

Open at 1.3:

* The grade's setup slack is 0.15 ps, on the reset into an agent clock gate.
* Steppings B and C are not signed off by the command. The one open item of
  each is the frozen check's M1 row, a fault of the check, tried again with
  signoff 1.6d in the release run with the same result; `make
  check-lower-layers` stands in for it.
* Mutants 17, 23, 93 and 101 survive in stepping C, the grade and the compact,
  as the verification guide lists.
* Power, IR drop and the paths through the macros rest on the macro's
  typical-only view, so they are estimates.
* The order in which software writes `CLASS_RR` across the tiles of a chip
  (R25) has no chip-level run.
* The locked limits of every level give `cells = 96000`, about twice the
  48,000 cells of the requirements, and `macro_mw` counts on top of the
  macro's Liberty power. Both stay as locked.

## Release 1.4

Release 1.4 is commit `ee50b20`, on which run `release_14` rebuilt the three
steppings, the 1 GHz grade and the compact derivative from a clean clone and
ran their whole sign-offs and every own check in 180 minutes
([runs/release_14.rst](runs/release_14.rst)). The commits after it change only
documents and run records. The release adds the own checks of steppings B and
C to `make signoff`: the scan shift through every chain of each routed
netlist, with every chain held to stepping A's flops, order and inversion, and
the four-state runs of each patched RTL and routed netlist. The view targets
now also write a scan chain report (`scan_chains.csv`) from a shift that
passed, and `make views views-b views-c views-1ghz views-compact` on the
release run's layouts wrote all five (run `release_14_views`). The interface specification
states when the counters, flags, agent and refilled credit counters take
effect, and the flits that can follow a partner's link-reset code. No layout
input of any design changed, every record check passed, and the routed
layouts of all five designs are those of release 1.3 to the byte. Build the views with `make views views-b views-c views-1ghz
views-compact`.

Open at 1.4:

* The grade's setup slack is 0.15 ps, on the reset into an agent clock gate.
* Steppings B and C are not signed off by the command. The one open item of
  each is the frozen check's M1 row, a fault of the check, tried again with
  signoff 1.6d (runs `frozen_retry_b` and `frozen_retry_c`) with the same
  result; `make check-lower-layers` stands in for it.
* Mutants 17, 23, 93 and 101 survive in stepping C, the grade and the compact,
  as the verification guide lists.
* Power, IR drop and the paths through the macros rest on the macro's
  typical-only view, so they are estimates.
* The order in which software writes `CLASS_RR` across the tiles of a chip
  (R25) has no chip-level run.
* The locked limits of every level give `cells = 96000`, about twice the
  48,000 cells of the requirements, and `macro_mw` counts on top of the
  macro's Liberty power. Both stay as locked.

## Using the repository

You need the installed `signoff` command (the project's sign-off), the OpenROAD
flow scripts in `$FLOW_HOME`, and the synthesis, layout, simulation and
equivalence tools listed in [tools/README.rst](tools/README.rst), which also
says which tool runs each step. Every build result goes to `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs, in four lanes side by side: sign-off function checks of the three steppings and the 1 GHz grade, the flow through placement of stepping A and of the compact derivative, placed checks, equivalence, early sign-off of both, and the floorplan and compact outline checks |
| `make bench` | the testbench runs under the sign-off command |
| `make model` | the cycle model and the Murphi models (outside CI) |
| `make place`, `make cts`, `make route`, `make gds` | the layout stages; a stage is redone when the content of its inputs changes |
| `make checks` | the project's own checks: scan shift, four-state simulation, SLVT share, spare cells, outline |
| `make signoff` | rebuilds the three steppings, the 1 GHz grade and the compact derivative to GDS and runs their whole sign-offs one at a time, with the project's own checks, the change count, the mask comparison and the input checks beside them |
| `make views`, `make views-b`, `make views-c` | the hand-off views of each stepping: GDS, LEF, Liberty for the slow and fast corners, netlist, SPEF, SDC per mode, the routed database, the spare cell map and the scan chain report, under `build/views/` |
| `make stepping-b-final`, `make signoff-b` | the stepping B changes on the routed stepping A database, and its whole sign-off |
| `make stepping-c-final`, `make signoff-c` | the stepping C change on the routed stepping B database, and its whole sign-off |
| `make stepping-b-trial`, `make stepping-c-trial` | the changes made on a placed or globally routed stepping A database, or change 3 on the routed stepping B database, and timed with estimated wires |
| `make check-eco-counts` | the gates and flop of each change, every cell of stepping B against stepping A and of stepping C against stepping B |
| `make check-lower-layers` | every GDS layer through M1 of steppings B and C compared with stepping A |
| `make stepping-checks` | the scan shift through every chain and the four-state runs of the patched RTL and the routed netlist, on steppings B and C, with every chain held to stepping A's flops and order |
| `make floorplan-figure` | the floorplan picture above |
| `make grade-final`, `make grade-signoff-full`, `make signoff-1ghz` | the 1 GHz grade's layout (any layout target with the `grade-` prefix), its whole sign-off, and that with its own checks and the loop reserve |
| `make grade-checks`, `make grade-clock-report`, `make grade-loop-reserve` | the grade's own checks, port registers and clock slew by corner, and the routed setup slack on the registers that a grant loads |
| `make views-1ghz` | the grade's hand-off views under `build/views/grade_1ghz` |
| `make compact-gds`, `make compact-signoff-full`, `make signoff-compact` | the compact derivative's layout (any layout target with the `compact-` prefix), its whole sign-off, and that with its own checks |
| `make compact-checks`, `make compact-clock-report`, `make compact-loop-reserve` | the compact's own checks (its outline check in place of the released one), port registers and clock slew by corner, and the routed setup slack on the registers that a grant loads |
| `make views-compact` | the compact's hand-off views under `build/views/compact` |
| `make demand` | north-south wires, track use and cells by region and port row of a globally routed layout, and the region widths that they derive |
| `make check-release-inputs`, `make check-derivative-inputs` | every build input of steppings A, B and C compared with release 1.1, and those and the grade's compared with commit `7a68df4` |

The stepping B and C targets, `make views-b`, `make views-c`, `make
check-eco-counts`, `make check-lower-layers` and `make stepping-checks` start from the routed stepping
A layout and stop with "No rule to make target" until it exists, so run `make
gds` first (`make signoff` does this itself). `make stepping-b-trial` reads the global route by default
(`make grt`), or the placed database with `TRIAL_STAGE=3_5_place_dp`.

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
