Release 1.4 run
===============

The run for release 1.4 rebuilt the three steppings, the 1 GHz grade and the
compact derivative from a clean clone of commit ``ee50b20`` with an empty
``build/``, by ``make signoff THREADS=12`` (run ``release_14``, with the whole
sign-offs ``release_14_a``, ``release_14_b``, ``release_14_c``,
``release_14_1ghz`` and ``release_14_compact``). It is the first release run
with the own checks of steppings B and C: once both were routed, the scan
shift through every chain of each routed netlist, held to stepping A's chains,
and the four-state runs of each patched RTL and routed netlist ran beside the
remaining sign-offs on 3 threads. Every design had a row in runs/signoff.csv,
so every record check compared its figures. It took 180 minutes of wall time
on 15 cores and ended with exit status 0: every step passed. The excerpt is in
runs/release_14.txt.

The clone stood where no locked limits lay beside it, so the lock check was
not applicable in the sign-offs of steppings A, B and C. The locked limits
were put beside the clone before the grade's sign-off began, and the lock
check passed in the grade's and the compact's sign-offs. It was then run alone
on the same clone for steppings A, B and C (``signoff run ... --only lock``),
and passed for each (3, 2 and 2 items).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Sign-off of stepping A
     - ``SIGNOFF PASS switch_tile: 28 passed``, lock not applicable, the
       record check included
   * - Sign-off of stepping B
     - ``SIGNOFF OPEN switch_tile-b: 28 passed; open: frozen``, lock not
       applicable, the record check included
   * - Sign-off of stepping C
     - ``SIGNOFF OPEN switch_tile-c: 28 passed; open: frozen``, lock not
       applicable, the record check included
   * - Lock check of steppings A, B and C, run alone
     - pass
   * - Own checks on stepping B (scan shift in stepping A's chain order,
       four-state RTL and netlist)
     - pass, 16 chains of 480 to 481 flops
   * - Own checks on stepping C (the same)
     - pass, 16 chains of 480 to 481 flops
   * - Mask comparison through M1, steppings B and C against A
     - pass, 14 layers the same in each
   * - Change count
     - pass, 24 and 29 gates and 1 flop in stepping B, 10 gates and 1 flop
       in change 3
   * - Sign-off of the 1 GHz grade
     - ``SIGNOFF PASS switch_tile_1ghz: 30 passed``, the record check included
   * - Sign-off of the compact derivative
     - ``SIGNOFF PASS switch_tile_compact: 30 passed``, the record check
       included
   * - Own checks on stepping A, the grade and the compact
     - pass, loop reserves 47.5 ps (grade) and 158.3 ps (compact)
   * - Release inputs against release 1.1 and against commit ``7a68df4``
     - pass

Steppings B and C
-----------------

Both steppings pass the checks that the release runs now add:

.. code-block:: text

   every chain repeats the reference's flops, order and inversion
   scan check PASS: 16 chains of 480 to 481 flops shift exactly
   four-state check PASS: 392 cycles checked, 7 flits and 8 credits out, 0 unknown control outputs
   four-state check PASS: 392 cycles checked, 7 flits and 8 credits out, 0 unknown control outputs
   checks PASS: check-scan check-four-state check-four-state-netlist
   (the same lines for stepping C)
   stepping checks PASS

Their chain reports equal stepping A's row for row, every flop in its place
with its inversion. The frozen checks give the same M1 'tool:' rows as before
(165 VIA12 landings in stepping B, 53 in stepping C).

Unchanged figures
-----------------

Every record check passed, and the figures lines of all five designs equal
those of run ``release_13`` to the character. The routed DEFs of all five are
those of release 1.3 byte for byte (sha256 8f92112d22cb16c6... for stepping A,
32d22eb5a728dc43... for B, e992127b5ac8e409... for C, 2b9cee0a0d3a5eee... for
the grade and 5b2ca544886579c9... for the compact).

What was not run
----------------

No ``signoff run --release`` was made, and ``make signoff`` builds no view.
Afterwards ``make views views-b views-c views-1ghz views-compact THREADS=12``
ran on the same clone (run ``release_14_views``, exit 0) and wrote every view
set with its chain report. The scan checks that wrote them passed with 16
chains in each design (480 to 481 flops in steppings A, B and C, 483 to 484 in
the grade, 482 to 483 in the compact), and those of steppings B and C found
every chain as in stepping A.

CI (``.ci/run`` from a fresh clone of commit ``edbfc13``, which differs from
``ee50b20`` in documents and run records only, with an empty HOME) passed in
323 s.
