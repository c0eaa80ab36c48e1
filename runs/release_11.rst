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
place of comparing them. It took TOTAL_TIME of wall time on 15 cores. The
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
     - C_VERDICT
   * - Mask comparison through M1, steppings B and C against A
     - LOWER_RESULT
   * - Change count
     - COUNT_RESULT

The stepping A and B layouts are the same, byte for byte, as those of runs
``close_mark_release_a`` and ``close_mark_signoff_b`` (same final DEF), and
the stepping C layout is the one of runs ``signoff_c_timing`` and
``signoff_c_logic``. The record check of steppings A and B compares every
main figure with runs/signoff.csv and passes, so both repeat their runs on the
testbench before stepping C.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stepping A
     - Stepping B
     - Stepping C
   * - Setup slack, SS
     - +60.5 ps
     - +20.7 ps
     - C_SETUP
   * - Hold slack, FF
     - +8.2 ps
     - +4.7 ps
     - C_HOLD
   * - Port register skew, SS (bar 55.6 ps)
     - 53.9 ps
     - 53.6 ps
     - C_SKEW
   * - Static IR, VDD and VSS (estimate)
     - 1.29%, 2.39%
     - 1.29%, 2.39%
     - C_IR
   * - Power (estimate)
     - 51.2 mW
     - 51.3 mW
     - C_POWER
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - C_COV
   * - Mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20
     - C_MUT
   * - Bench on the routed netlist
     - 24 of 24
     - 24 of 24
     - C_GATESIM
