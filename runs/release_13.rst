Release 1.3 run
===============

The run for release 1.3 rebuilt the three steppings, the 1 GHz grade and the
compact derivative from a clean clone of commit ``a367c81`` with an empty
``build/``, by ``make signoff THREADS=12 COMPACT_SIGNOFF_OPTIONS=--record``
(run ``release_13``, with the whole sign-offs ``release_13_a``,
``release_13_b``, ``release_13_c``, ``release_13_1ghz`` and
``release_13_compact``): synthesis, the layouts of stepping A, the grade and
the compact to GDS side by side on 6 threads each, then the whole sign-offs
one at a time (stepping A, the stepping B changes and their sign-off,
change 3 of stepping C and its sign-off, the mask comparison and the change
count, the grade, the compact), with the own checks of stepping A, the grade
and the compact and the two input checks beside them on 3 threads. Steppings
A, B and C and the grade had rows in runs/signoff.csv, so their record checks
compared their figures with them. The compact had none, so its run wrote its
figures with ``--record``. It took 262 minutes of wall time on 15 cores and
ended with exit status 0: every step passed. The excerpt is in runs/release_13.txt.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Layouts of stepping A, the grade and the compact
     - about 7 minutes side by side
   * - Sign-off of stepping A
     - ``SIGNOFF PASS switch_tile: 29 passed``, the record check included
   * - Sign-off of stepping B
     - ``SIGNOFF OPEN switch_tile-b: 29 passed; open: frozen``, the record
       check included
   * - Sign-off of stepping C
     - ``SIGNOFF OPEN switch_tile-c: 29 passed; open: frozen``, the record
       check included
   * - Mask comparison through M1, steppings B and C against A
     - pass, 14 layers the same in each
   * - Change count
     - pass, 24 and 29 gates and 1 flop in stepping B, 10 gates and 1 flop
       in change 3, no cell added, removed, resized or moved
   * - Sign-off of the 1 GHz grade
     - ``SIGNOFF PASS switch_tile_1ghz: 30 passed``, the record check included
   * - Sign-off of the compact derivative
     - ``SIGNOFF PASS switch_tile_compact: 29 passed``, record not applicable: its 17 figures were written to runs/signoff.csv
   * - Own checks on stepping A (scan shift, four-state RTL and netlist,
       SLVT, spares, outline)
     - pass
   * - Own checks on the grade (the same, clock report at three corners,
       loop reserve)
     - pass, loop reserve 47.5 ps
   * - Own checks on the compact (the same with its own outline check, clock
       report at three corners, loop reserve)
     - pass, loop reserve 158.3 ps
   * - Release inputs against release 1.1 (commit ``565fe1c``)
     - pass
   * - Inputs of steppings A, B and C and the grade against commit
       ``7a68df4``
     - pass

Steppings A, B and C and the grade
----------------------------------

The record checks of steppings A, B and C passed, 19 of 19 items each, and
their figures lines equal those of run ``release_12`` to the character. The
routed DEFs are those of releases 1.1 and 1.2, byte for byte (sha256
8f92112d22cb16c6... for stepping A, 32d22eb5a728dc43... for B and
e992127b5ac8e409... for C). The grade's
record check passed as well, and its figures line equals that of run
``release_12`` (setup +0.15 ps at 1.000 ns, hold +8.1 ps), as the loop reserve
change moves no figure that the record holds. Its routed DEF carries that
change, ``_68295_`` as ``OA331x1_ASAP7_75t_SL``, and its final stage reports
the loop register at 38.9 ps before the change and 47.5 ps after it, as in run
``grade_loop_change``.

The compact derivative
----------------------

The compact's first complete whole sign-off passed every check. Its frozen
check kept every port and west pin of stepping A with the 35 south pins
excepted, and its goals check held the die area of 16,250 um2 to the goal of
16,286 um2. Its figures, now its row in runs/signoff.csv:

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact
     - Stepping A
   * - Setup slack, SS, func
     - +39.3 ps
     - +60.5 ps
   * - Hold slack, FF
     - +10.2 ps
     - +8.2 ps
   * - Die area
     - 16,250 um2
     - 19,160 um2
   * - Cell area (placed, with fill and taps)
     - 7,096.9 um2
     - 6,955.4 um2
   * - Placed cells
     - 52,813
     - 50,810
   * - Wire length
     - 502,705 um
     - 502,809 um
   * - Power, bench workload (estimate)
     - 51.3 mW
     - 51.2 mW
   * - Static drop, worse rail (estimate)
     - 2.58% (VSS)
     - 2.39% (VSS)
   * - Port register skew (sign-off's figure)
     - 49.9 ps
     - 
   * - Mutants caught
     - 28 of 30, 18 of 20 in control
     - 28 of 30, 18 of 20 in control

The own checks on the compact passed as in run ``compact_floorplan``: scan
shift through 16 chains, four-state RTL and netlist, 9.6% SLVT, spares at
1.97% with every type within 20 um, the compact outline (56.22% against the
derived 56.22%), the clock report at three corners (port registers within
51.9 ps of the mean at SS, against 55.6 ps) and the loop reserve (158.3 ps).

The compact's routed DEF (sha256 5b2ca544886579c9...) equals that of run
``compact_floorplan``, which was built on 8 threads where the release run
used 6.

What was not run
----------------

No ``signoff run --release`` was made. CI (``.ci/run`` from a fresh clone of
commit ``1faee07`` with an empty HOME, which differs from ``a367c81`` in run
records and documents only) passed in 641 s on 15 cores while this run shared
the machine.
