Clock tree with a scripted spine
================================

Runs ``cts_listed_nets`` to ``route_final`` built the clock tree of the
switch tile from the placed design. The trunk, the port strip's spine and its
taps are placed by ``flow/clock_trunk.tcl``, the tree builder builds the
leaves, and ``flow/clock_skew.tcl`` hangs the macro clock pins on their own
branch and pads the taps to their aims.

Leaves built net by net
-----------------------

In ``cts_listed_nets`` the tree builder was given the taps, the control
branch and every gated clock net as ``-clk_nets``. It built each net alone,
so the branches behind clock gates were not balanced against the rest. The
gated banks of a port came about 100 ps after its free-running registers,
and the control branch spread over 208 ps:

.. code-block:: text

   clock_core           637.6   844.9   657.5  (-49.6 to +157.7)
   clock_port_0_in      573.0   696.6   690.0  (-114.2 to +9.4)

Without ``-clk_nets`` the tree builder keeps the trunk cells, which are marked
dont_touch, builds below them and balances the gated branches. The whole tree
then came to 254 to 309 ps at the slow corner before any pad.

Taps and pads
-------------

Each port row now has four taps: free-running input registers, input clock
gate, free-running output registers and output clock gate. The control
branch is padded until every input register is before the mean, then each
tap is padded to its aim. With one tap for a clock gate and its free-running
registers together, the two parts lay 25 ps apart and no pad count fitted
both.

The pads shrink more than the rest of the tree at the fast corner. With the
output taps centred 28 ps after the mean at the slow corner, the earliest
output register fell on the mean at the fast corner (+0.2 ps). The output
taps are therefore set by their earliest register instead of their middle.
A macro lead of 38 ps at the slow corner fell to 20 ps at the fast one, so
the macro branch aims at 55 ps and is padded with BUFx4, whose step is finer
than BUFx2's in front of a BUFx12f.

Each macro clock pin loads 25 fF. A first macro branch with one BUFx4 for
four pins took 190 ps in its last stage. It now has a BUFx12f at each macro.

Result
------

Routing moved the groups by a few ps. With the output taps starting 22 ps and
the input taps centred 20 ps from the mean, the routed layout read +52.4 ps
for the latest output register at the slow corner and -1.4 ps for the latest
input register. The aims were set to 20 and 24 ps, and ``route_final`` was
built with them. ``make clock-report CLOCK_STAGE=6_final`` with the flow's
extracted parasitics (``6_final.spef``), offsets from the register mean in
ps:

.. list-table::
   :header-rows: 1

   * - Group
     - Slow
     - Typical
     - Fast
   * - Register mean (ps from the pin)
     - 322.1
     - 229.9
     - 177.6
   * - Input registers (1,152)
     - -37.8 to -5.3
     - -28.7 to -6.8
     - -27.7 to -8.0
   * - Output registers (1,144)
     - +27.3 to +48.8
     - +14.0 to +30.5
     - +5.7 to +20.0
   * - Other registers (5,414)
     - -21.3 to +19.0
     - -17.7 to +11.9
     - -15.2 to +8.1
   * - Macro clock pins, mean lead
     - 62.0
     - 43.8
     - 33.0
   * - Largest clock pin slew
     - 58.6
     - 40.0
     - 30.6

The report was seen to fail on a copy of that database with six buffers in
front of ``clock_port_3_out_gate`` (``make clock-report-fault``):

.. code-block:: text

   output      1144     347.1     374.6     498.3     151.1  +22.6 to +173.7
   clock report: FAIL output registers span +22.6 to +173.7 ps, outside 0 to +55

The skew costs hold buffers. The input registers need about two on each
data input, because the 0 ps minimum input budget counts from the mean, and
the derates and the 10 ps hold margin outweigh the lead of the input
registers at the fast corner. In ``route_final`` the repair after the tree
added 2,682 hold buffers, and global routing 526 more.

The largest slew is at a macro clock pin. At registers the sign-off limit of
60 ps applies at the typical corner, where the largest is 40.0 ps.

Not checked here: the macro figures rest on its typical-only model, so they
are estimates, and the flow's extraction is not sign-off's.
