Release 1.2 run
===============

The run for release 1.2 rebuilt the three steppings and the 1 GHz grade from a
clean clone of commit ``1876655`` with an empty ``build/``, by ``make signoff
THREADS=8`` (run ``release_12``, with the whole sign-offs ``release_12_a``,
``release_12_b``, ``release_12_c`` and ``release_12_1ghz``): synthesis,
stepping A's and the grade's layouts to GDS side by side on 7 threads each,
stepping A's whole sign-off and the project's own checks on it, the stepping B
changes and their whole sign-off, change 3 of stepping C and its whole
sign-off, the mask comparison and the change count, the grade's whole sign-off
and its own checks, and the release inputs check. Every design had a row in
runs/signoff.csv, so each record check compared its figures with that row. It
took 212 minutes of wall time on 15 cores, and ended with exit status 2: every
step ran, and the one that failed is the grade's loop reserve, a listed miss
(below). The excerpt is in runs/release_12.txt.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Sign-off of stepping A
     - ``SIGNOFF PASS switch_tile: 29 passed``, the record check included
   * - Own checks on stepping A (scan shift, four-state RTL and netlist,
       SLVT, spares, outline)
     - pass
   * - Sign-off of stepping B
     - ``SIGNOFF OPEN switch_tile-b: 29 passed; open: frozen``, the record
       check included
   * - Sign-off of stepping C
     - ``SIGNOFF OPEN switch_tile-c: 29 passed; open: frozen``, the record
       check included
   * - Mask comparison through M1, steppings B and C against A
     - pass, 14 layers the same in each
   * - Change count
     - pass, 24 and 29 gates and 1 flop in stepping B, 10 gates and 1 flop in change 3, no cell added, removed, resized or moved
   * - Sign-off of the 1 GHz grade
     - ``SIGNOFF PASS switch_tile_1ghz: 30 passed``, the record check included
   * - Own checks on the grade (scan shift, four-state RTL and netlist, SLVT,
       spares, outline, clock report at three corners, loop reserve)
     - pass, but the loop reserve: 38.9 ps against the 40 ps aim, listed in signoff/pending
   * - Release inputs against release 1.1 (commit ``565fe1c``)
     - pass, no build input of steppings A, B and C differs; the four make files that changed are held by the record checks

Steppings A, B and C
--------------------

The record checks of steppings A, B and C passed, 19 of 19 items each.
Stepping A's figures line equals that of run ``release_11`` in its excerpt to
the character, and stepping C's figures equal the row that run
``release_11_c`` wrote to runs/signoff.csv (its core area, 17,802.5 um2, is
printed as 17,803 and recorded as 17802.5). Stepping B's row was written by
run ``signoff_respin_b``, before release 1.0, and its figures equal it but for
the synthesized cell count: 38,581 here, as in releases 1.0 and 1.1, against
38,254 recorded, within the record's 2%. The routed DEFs are those of release
1.1, byte for byte:

.. list-table::
   :header-rows: 1

   * - Layout
     - sha256 of ``6_final.def``
   * - stepping A (``base``)
     - 8f92112d22cb16c6..., equal to runs ``release_11`` and ``release_layouts``
   * - stepping B
     - 32d22eb5a728dc43..., equal
   * - stepping C
     - e992127b5ac8e409..., equal
   * - 1 GHz grade
     - 99502b06049022cb..., equal to runs ``grade_1ghz_record`` and
       ``release_layouts``

.. list-table::
   :header-rows: 1

   * - Figure
     - Stepping A
     - Stepping B
     - Stepping C
   * - Setup slack, SS
     - +60.5 ps
     - +20.7 ps
     - +16.8 ps
   * - Hold slack, FF
     - +8.2 ps
     - +4.7 ps
     - +5.3 ps
   * - Port register skew, SS (bar 55.6 ps)
     - 53.9 ps
     - 53.6 ps
     - 53.6 ps
   * - Clock pin slew, TT (bar 60 ps)
     - 35.5 ps
     - 35.5 ps
     - 35.5 ps
   * - Static IR, VDD and VSS (estimate)
     - 1.29%, 2.39%
     - 1.29%, 2.39%
     - 1.29%, 2.39%
   * - Power (estimate)
     - 51.2 mW
     - 51.3 mW
     - 51.3 mW
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - Mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 18 of 20
   * - Bench on the routed netlist
     - 24 of 24
     - 24 of 24
     - 24 of 24

Stepping C's record check compared its figures for the first time: in
release 1.1 its first whole run wrote them. Its frozen check was tried again
with signoff 1.6d, as were stepping B's, and still counts the VIA12 landings
of the rerouted nets on M1 pins as M1 changes (165 nets in stepping B, 53 in
change 3), so the ``tool:`` rows of signoff/pending stay open and the mask
comparison stands in.

The 1 GHz grade
---------------

The grade's record check compared its figures for the first time with the
row that run ``grade_1ghz_record`` wrote, and passed, 19 of 19 items. Its
figures equal that row in every one, and its routed DEF equals that run's.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1 GHz grade
   * - Setup slack, SS, at 1.000 ns
     - +0.15 ps (func), met in shift
   * - Hold slack, FF
     - +8.1 ps, func and shift
   * - Port register skew, SS (bar 50 ps)
     - 47.97 ps
   * - Clock pin slew, TT (bar 60 ps)
     - 38.4 ps
   * - Frozen against stepping A's routed layout
     - ports, pins, pin order and outline unchanged
   * - Static IR, VDD and VSS (estimate, 1.334 mW a macro)
     - 1.49%, 2.65%
   * - Power (estimate)
     - 56.5 mW
   * - Coverage, lines and branches
     - 100%, 100%
   * - Mutants, all and control
     - 28 of 30, 18 of 20 (survivors 17, 23, 93 and 101)
   * - Bench on the routed netlist
     - 24 of 24
   * - Own checks
     - scan shift (16 chains of 483 to 484 flops), four-state RTL and
       netlist, SLVT 18.0%, spares 2.22%, outline (47.44%, 1.636)
   * - Clock report at SS, TT and FF (port window 50 ps)
     - pass at each corner
   * - Loop reserve (aim 40 ps)
     - 38.9 ps at ``u_agent.link_lost``, from ``g_port[0].u_credit.free[4]``;
       1 of 2,046 registers under the aim

The loop reserve check failed as it did in run ``grade_1ghz_record``;
``make signoff`` ran the release inputs check after it and then ended with
an error. The shortfall was the open row ``loop_reserve_1ghz`` of
signoff/pending. After the release, a change in the grade's final stage
closed it (run ``grade_loop_change``, Loop reserve change of the 1 GHz
grade).

After the run, ``signoff run --release`` was started on the grade with the
same build, and stopped after about 12 minutes, before it had a verdict, to
free the cores for run ``grade_loop_change``. It gave no result.
