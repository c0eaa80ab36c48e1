Release run
===========

The release run rebuilt both steppings from a clean checkout of commit
``4ddecf8`` with an empty ``build/``, by ``make signoff THREADS=8`` (runs
``release_run_a`` and ``release_run_b``): synthesis,
the stepping A layout to GDS, its whole sign-off, the project's own checks,
the stepping B change and its whole sign-off, the mask comparison and the
change count. It took 108 minutes of wall time on 15 cores, of which the two
constraint audits took about 60 and 35 minutes. ``make views views-b`` then
wrote the hand-off views of both steppings in 84 s. The excerpt is in
runs/release_run.txt.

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
   * - Mask comparison through M1
     - pass, 14 layers the same
   * - Change count against stepping A
     - pass, 24 and 29 gates, 1 flop, no cell added, removed, resized or moved
   * - Hand-off views of both steppings
     - built

The layout is the same, byte for byte, as the one built in the working
checkout for runs ``signoff_respin`` and ``signoff_respin_b`` (same stage
databases and final DEF), so every layout figure repeats. The testbench is the
one with the class order at every input, so the bench, coverage and mutant
figures are those of runs ``mutants_respin`` and ``mutants_respin_b``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stepping A
     - Stepping B
   * - Setup slack, SS
     - +60.5 ps
     - +20.7 ps
   * - Hold slack, FF
     - +8.2 ps
     - +4.7 ps
   * - Port register skew, SS (bar 55.6 ps)
     - 53.9 ps
     - 53.6 ps
   * - Static IR, VDD and VSS (estimate)
     - 1.29%, 2.39%
     - 1.29%, 2.39%
   * - Power (estimate)
     - 51.2 mW
     - 51.3 mW
   * - Coverage, lines and branches
     - 100%, 100%
     - 99.4%, 99.4%
   * - Mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20

The one open item of stepping B is the frozen check's M1 row, which stays a
listed fault of the check (signoff/pending): 165 VIA12 landings inside M1 pins
are counted as M1 changes, while no net has M1 wire and every mask through M1
is the same in both steppings.

Release check
-------------

``signoff run --release``, a whole run that allows no open item, was then run
on the same build for each configuration, one after the other with 8 threads
(runs ``release_check_a`` and ``release_check_b``, excerpt in
runs/release_check.txt). Every figure equals the release run's.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Result
     - Wall time
   * - ``signoff/switch_tile.toml``
     - ``SIGNOFF PASS switch_tile: 29 passed``
     - 67 min
   * - ``signoff/switch_tile_b.toml``
     - ``SIGNOFF FAIL switch_tile-b (not signed off): 29 passed; failed: frozen``
     - 38 min

Stepping B fails the release check on the frozen check's M1 row alone, the
``tool:`` row of signoff/pending. At a release the listed row counts as a
failure instead of an open item. It still reports the same 165 VIA12 landings
(``_00721_`` first, at 40.689 80.685), so the check has not changed, and the
mask comparison stays the stand-in.
