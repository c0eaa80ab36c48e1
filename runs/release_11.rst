Release 1.1 run
===============

The run for release 1.1 rebuilt the three steppings from a clean checkout of
commit ``3cd7f0f`` with an empty ``build/``, by ``make signoff THREADS=8
SIGNOFF_C_OPTIONS=--record`` (run ``release_11``, with the whole sign-offs
``release_11_a``, ``release_11_b`` and ``release_11_c``): synthesis, the
stepping A layout to GDS, its whole sign-off, the project's own checks, the
stepping B changes and their whole sign-off, change 3 of stepping C and its
whole sign-off, the mask comparison and the change count. Stepping C had no
row in runs/signoff.csv, so its first whole run wrote its figures there in
place of comparing them. It took 155 minutes of wall time on 15 cores. The
excerpt is in runs/release_11.txt.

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
     - ``SIGNOFF OPEN switch_tile-b: 29 passed; open: frozen``
   * - Sign-off of stepping C
     - ``SIGNOFF OPEN switch_tile-c: 28 passed; open: frozen``, the record written (not applicable)
   * - Mask comparison through M1, steppings B and C against A
     - pass, 14 layers the same in each
   * - Change count
     - pass, 24 and 29 gates and 1 flop in stepping B, 10 gates and 1 flop in change 3, no cell added, removed, resized or moved

The record check of steppings A and B compares every main figure with
runs/signoff.csv, which holds the figures of their earlier whole runs, and
passes, and the figures in the table below equal those of runs
``close_mark_release_a`` and ``close_mark_signoff_b``. The stepping C layout
is the same, byte for byte, as the one of runs ``signoff_c_timing`` and
``signoff_c_logic`` (same final DEF).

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

The constraint audit took most of the time. It ended 4,595 s into stepping A's
sign-off, 2,017 s into stepping B's and 1,977 s into stepping C's. Stepping
C's frozen check finds the VIA12 landings of 53 rerouted nets on M1 pins, the
same fault of the check as stepping B's 165, and the mask comparison stands in
for it. After the run, ``make views-c`` wrote stepping C's views from the same
build.
