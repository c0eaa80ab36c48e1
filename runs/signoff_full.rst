Whole sign-off of the first routed layouts
==========================================

``signoff run signoff/switch_tile.toml --out build/signoff_full`` was run on
the layouts of ``route_first`` (run ``signoff_full_first``) and
``route_final`` (run ``signoff_full_final``).

Names of the clock tree
-----------------------

In ``signoff_full_first`` every check that reads the final netlist stopped in
Yosys, and the parasitics of 203 nets were missing:

.. code-block:: text

   ERROR: Cannot add cell `\clock_core' because a signal with the same name was already created
   fail SS: 203 of 51549 loaded nets have no or partial parasitics (unrouted or open?): clock_core, clock_macro, ...

The clock scripts named each new net after the buffer that drives it. They
now add ``_net`` to the net's name. In ``signoff_full_final`` the netlist
checks (rtl, structure, equiv, crossings, gatesim) and parasitics pass.

Static drop
-----------

The drop check fails on both rails:

.. code-block:: text

   fail drop/VDD: 21.324 % (at most 3), 149 mV at g_port[0].u_input.u_buffer.g_slice[0].u_ram.u_macro (34.684, 10.704)
   fail drop/VSS: 27.686 % (at most 3), 194 mV at g_port[0].u_input.u_buffer.g_slice[2].u_ram.u_macro (80.206, 9.936)
   Total power      : 1.67e-01 W

Of the 167 mW, the 24 macros draw 149 mW: 120.5 mW of internal power that
the macro's typical-only Liberty view gives (about 5.0 mW each at 900 MHz),
and the 1.2 mW each that the limits add. The plan assumed 1.2 mW a macro in
all. The cells draw about 18 mW. The drop is high over the whole grid, not
only at the macros: the median cell sees 80 mV on VDD and 119 mV on VSS. Each rail is fed at one point
on an M9 strap for each assumed bump (8 for VDD, 6 for VSS), and each rail has
two M9 straps over the tile. Scaled to the planned 47 mW, the drop would
still be about 6% and 8%. The fix is in the record Static IR drop.

Constraint audit
----------------

The checks that rest on the constraint audit (clocks, sdc, constrained,
exceptions) did not end. The audit traces every port on its own with
``find_timing_paths``, before and after the exceptions. On this layout one
such call takes 1.4 to 2.0 s (measured in openroad on sign-off's own database
and parasitics, with and without the reference pin), so 2,325 ports need about
2.6 hours for each mode, over the tool's 60-minute time-out. The project's
clock report stands in for the port skew part of the clocks check (see "Clock
tree with a scripted spine").

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_full_first
     - signoff_full_final
   * - Setup WNS, func SS (ps)
     - +35.2
     - +36.0
   * - Hold WNS, func FF (ps)
     - +9.2
     - +8.5
   * - DRC (judged rules)
     - pass
     - pass
   * - LVS
     - pass
     - pass
   * - Routing (router markers, opens, shorts)
     - pass
     - pass
   * - Drop VDD / VSS
     - not run (netlist)
     - 21.3% / 27.7%

The verdict of ``signoff_full_final`` is ``SIGNOFF FAIL``: 23 checks passed,
and ir, clocks, sdc, constrained, exceptions and record failed. Each miss has
a row in ``signoff/pending``. The record check fails because no run has been
recorded yet.

Not checked: clocks, sdc, constrained and exceptions (time-out). DRC ran on
40 of the die's 198 windows. Power and drop rest on the macro's typical-only
model, so they are estimates.
