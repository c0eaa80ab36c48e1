Whole sign-off on the rebuilt grid
==================================

``make signoff`` rebuilt the layout from the power grid on (the scan chains
now end on spare flops) and ran the whole sign-off (run ``signoff_main``, with
``patience = 3``). The constraint audit, which had timed out at 60 minutes in
``signoff_full``, finished in 85 minutes for both modes side by side. Every
check then passed. The four audit checks and the record were reported only
because their pending rows were still listed:

::

    FAIL  clocks       10 of 11 items passed, 5128 s
            fail pending/run: nothing fails under the pending row switch_tile:clocks:run: remove the row
    SIGNOFF FAIL switch_tile (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions; open: record

The rows were removed, and the run was repeated with ``--record`` to write
``runs/signoff.csv`` (run ``signoff_record``, on the same layout with the
testbench of commit 57ec467). It ended:

::

    PASS  clocks       10 of 10 items passed, 4368 s
    PASS  sdc          20 of 20 items passed, 4371 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS switch_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first attempt at that run was stopped, because its mutant check had
compiled the testbench while a directed case was being added to it. The project's own checks
(``make checks CHECK_STAGE=6_final``) passed on the same layout, the
four-state simulation of the routed netlist included, because ``scan_out`` now
comes from a spare flop with a tied data input.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_full``
     - ``signoff_main``
   * - Setup slack, SS, functional mode
     - +36.0 ps
     - +27.8 ps
   * - Hold slack, FF
     - +8.5 ps
     - +5.1 ps
   * - Static IR drop, VDD and VSS
     - 21.3% and 27.7% (old grid)
     - 1.73% and 2.40%
   * - Port register skew against the mean, SS
     - not judged (audit timed out)
     - 52.4 ps (at most 55.6)
   * - Clock slew, TT
     - not judged
     - 39.4 ps (at most 60)
   * - Power, workload
     - 50.9 mW
     - 50.9 mW
   * - Coverage, lines and branches
     - 99.0% and 98.8%
     - 100% and 100%
   * - Mutants, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20

The power and the drop are estimates, and so are the paths through the
macros, because the macro has a typical-only view. The setup slack fell by
8 ps against ``signoff_full`` on an input-register path to the front
registers, after the new grid and the new scan order moved cells. Port
register skew keeps 3 ps to its bar.
