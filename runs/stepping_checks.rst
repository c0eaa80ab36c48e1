Own checks of steppings B and C
===============================

Until this run the scan shift and four-state checks ran on stepping A, the
grade and the compact alone. Steppings B and C rewire pins on the routed
database, and changes 2 and 3 each take a spare scan flop that sits on a chain
and rewire its D input and its QN net, which also feeds the next flop's scan
input. Equivalence holds ``scan_en`` at 0 and leaves ``scan_out`` out, the
bench runs on the routed netlists hold ``scan_en`` at 0, and the frozen check
does not compare SI, SE or QN connections, so a broken or reordered chain
would have passed every other check.

Run ``stepping_checks`` built stepping A, B and C to GDS with the scripts of
commit ``abde4ca`` (``make gds``, ``make stepping-c-final``, 12 threads) and
ran ``make stepping-b-checks`` and ``make stepping-c-checks`` on 4 threads and
``make stepping-checks-bad`` beside them. Each stepping gets the scan shift
through every chain of its routed netlist, the four-state run of its patched
RTL and the four-state run of its routed netlist. The scan check also traces
stepping A's routed netlist and requires every chain of the stepping to hold
the same flops in the same order with the same inversion, and it writes the
chain report (one row a flop from ``scan_in`` to ``scan_out``, with the
inversions ahead of its scan input) that the test program needs.

.. code-block:: text

   stepping B
     every chain repeats the reference's flops, order and inversion
   scan check PASS: 16 chains of 480 to 481 flops shift exactly
   four-state check PASS: 392 cycles checked, 7 flits and 8 credits out, 0 unknown control outputs
   four-state check PASS: 392 cycles checked, 7 flits and 8 credits out, 0 unknown control outputs
   checks PASS: check-scan check-four-state check-four-state-netlist
   stepping C
     every chain repeats the reference's flops, order and inversion
   scan check PASS: 16 chains of 480 to 481 flops shift exactly
   four-state check PASS: 392 cycles checked, 7 flits and 8 credits out, 0 unknown control outputs
   four-state check PASS: 392 cycles checked, 7 flits and 8 credits out, 0 unknown control outputs
   checks PASS: check-scan check-four-state check-four-state-netlist

Both steppings pass, so no change script needed mending. Each chain report has
7,686 flops and 16 ``scan_out`` rows.

Bad inputs
----------

``make stepping-checks-bad`` ran the scan check on two copies of stepping B's
routed netlist:

.. list-table::
   :header-rows: 1

   * - Copy
     - Result
   * - Scan inputs of two flops a third and two thirds down chain 5 swapped
     - rejected by the trace: 160 flops on no chain, lengths 320 to 481
   * - Flops 241 and 242 of chain 9 exchanged (three scan inputs rewired),
       which keeps the chain's length and inversion
     - rejected by the comparison with stepping A: "chain 9: flop 241 is
       ...entry_port[37]..., the reference has ...entry_port[34]..."

The second copy shows why the comparison is needed: run without the reference
it passes, with all 16 chains shifting correctly, because a shift test sees
only length and inversion. A swap of two scan inputs alone never passes the
trace. In one chain it closes a loop of flops that no chain reaches, and
across two chains each chain ends on the other's ``scan_out``.

The frozen check of stepping C, run alone on the same layout (run
``frozen_retry_c``, signoff 1.6d), still counts the 53 VIA12 landings of
change 3 as M1 changes, as in run ``signoff_c_logic``, so its 'tool:' row
stays open.
