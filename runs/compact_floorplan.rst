First compact floorplan
=======================

Run ``compact_floorplan`` built the compact derivative on the outline that
run ``compact_demand`` derived, at the die area goal, through global route
(``make compact-grt``), judged it there, and then routed it, checked it and
ran its whole sign-off (run ``compact_signoff``).

Outline
-------

The core is the deepest on the 0.216 um grid within the goal, 87.696 um,
which gives a die of 92.880 x 174.960 um (16,250 um2). Channels 0 and 1 take
their wire widths from the demand measurement, and channel 2 and the control
region share the rest by their cells. The row pieces between keep-outs are
11.3 um long at the least, so the tap step takes a least row of 10 um in place
of the released 14 um. It placed 5,056 end caps and no tap inside a piece,
since no piece is longer than 25 um.

.. list-table::
   :header-rows: 1

   * - Region
     - Stepping A (um)
     - Compact (um)
   * - Port strip
     - 11.448
     - 11.448
   * - Channel 0, macro edge to macro edge
     - 17.172
     - 14.472
   * - Channel 1
     - 16.686
     - 13.500
   * - Channel 2
     - 16.686
     - 13.878
   * - Control
     - 24.096
     - 16.158
   * - Core depth
     - 104.328
     - 87.696

The scan swap counted 5,962 um2 of cells on stepping C's RTL, so the starting
utilization is 56.2%. The spare script placed 128 clusters on an 11.5 um
pitch (140.1 um2, 2.35% of the cell area before repair).

Global route
------------

The congestion report lists 103 gcells over the reserve, all horizontal: 97
at the port strip's east edge (x = 13 um), as in stepping A, and 6 at the
west edges of macro columns 0 and 2. No edge is short of tracks, and no vertical edge is over the
reserve. The highest use of each layer in a channel row equals stepping A's
within a point, in the same place (channel 1, port row 3).

.. list-table::
   :header-rows: 1

   * - Figure
     - Stepping A
     - Compact
   * - Overflow over the reserve (tracks, edges)
     - 121, 119
     - 133, 133
   * - Edges short of tracks
     - 0
     - 0
   * - Highest use M3, M5, M7
     - 72.3%, 70.1%, 80.7%
     - 72.5%, 70.9%, 81.0%
   * - Cells, channel 0 / 1 / 2 / control (um2, all rows)
     - 1,112 / 1,386 / 1,475 / 1,902
     - 1,433 / 1,351 / 1,435 / 1,785
   * - Worst setup slack with the loop reserve (flow)
     - +15.4 ps
     - +15.8 ps

The placer moved about 320 um2 of registers and hold buffers into channel 0,
which had room, so channel 2 and the control region did not reach the 74%
that the derivation asked of them. The density of the mean row is 63% in
channel 0, 70% in channel 1, 72% in channel 2 and 69% in control.

With no overflow and setup met with the reserve, the layout was routed as it
stood. The router left no violation, and the final report shows setup met
with +8.35 ps with the loop reserve and a design area of 9,696 um2 at 65% of
the core.

Own checks on the routed layout
-------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift (``make compact-checks``)
     - 16 chains of 482 to 483 flops shift exactly
   * - Four-state, RTL and netlist
     - 0 unknown control outputs in 392 cycles
   * - SLVT share
     - 9.6% (limit 35%)
   * - Spares
     - 1.97% of 7,097 um2 of cells, every type within 20 um
   * - Compact outline
     - die 92.880 x 174.960 um, 16,250 um2, west pins as stepping A's,
       utilization 56.22% against the derived 56.22%
   * - Port registers against the mean clock arrival
     - 51.9 ps at SS (bar 55.6 ps), output registers
   * - Clock slew
     - 58.4 ps at SS, 39.7 ps at typical (a macro's read clock)
   * - Loop reserve (``make compact-loop-reserve``)
     - 158.3 ps at the worst of 2,046 registers, 0 under 40 ps

The frozen check alone (``signoff run --only frozen``) first failed on the
35 south pins, which the released rule places by the core's width, and
passed with them under ``except``. An ``except`` entry for stepping A's VSS
strap east of the die was refused, because the check reported no change for
it.

First whole sign-off, stopped
-----------------------------

A whole sign-off of this layout (``make compact-signoff-full``, run
``compact_signoff_first``) was started before the ``except`` list was
written and stopped after about 45 minutes, before the constraint audit had
ended, so that the clean ``make signoff`` of the release could start on the
corrected configuration. It has no verdict. Every check that had ended by
then passed but the frozen check, which failed on the 35 south pins as
above::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  lvs          7 of 7 items passed
    PASS  crossings    2 of 2 items passed
    PASS  macros       7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        15 of 15 items passed
    PASS  routing      5 of 5 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed

Setup was met with +39.3 ps at SS in the functional mode and hold with
+10.2 ps at FF (stepping A: +60.5 and +8.2 ps).

The drop on the first compact grid, with the released bump sources, was
1.45% on VDD and 2.58% on VSS (stepping A: 1.29% and 2.39%), an estimate
that rests on the macro's typical-only view and 1.2 mW a macro. The VSS
drop rises although its one-sided reach is shorter, because the same current
flows through a denser region. The mutant survivors are stepping C's four
(17, 23, 93 and 101). Not run in it: sdc, constrained, exceptions, clocks,
goals and record.
