Demand of stepping A and the compact outline
============================================

Run ``compact_demand`` measured the wiring and the cells of stepping A by
region and port row, to derive the depth of the compact derivative before
its first floorplan (R35). It read stepping A's globally routed database
(``5_1_grt`` of the base variant, built from the inputs of commit 7a68df4)
with ``make demand DEMAND_DENSITY=0.70``.

Method
------

The dump script writes every global route guide on the north-south layers
(M3, M5 and M7), the supply straps, the track patterns, and every instance
with its place and whether it drives a macro pin. The measurement counts, for
each layer, the nets whose guides cross a gcell boundary (0.57 um apart) and
takes the boundary of most wires in the middle half of each port row. Free
tracks are the layer's tracks in the region less those within one spacing of
a strap, and M3 has none over a macro. A channel's wires count over the
channel and the macro column east of it, where M5 and M7 are open. Cells are
counted by their centre and sorted into registers, write drivers (a cell that
drives a macro pin), hold buffers, other repair buffers, clock cells, spares,
other logic, and taps and ties. The route-table wires are the nets that the
table registers drive, followed through buffers, and are counted apart on M3.

Stepping A
----------

The congestion report of stepping A's global route lists 85 gcells over the
reserve, all of them horizontal and all within 1 um of the port strip's east
edge. No channel, column or control row has a vertical edge over the reserve,
so the highest use of any channel row qualifies as the ceiling of its layer.
All three are in channel 1, port row 3.

.. list-table:: Worst port row of north-south wires and free tracks, and cells (stepping A)
   :header-rows: 1

   * - Region
     - Width between keep-outs (um)
     - M3 wires / tracks
     - M5 wires / tracks
     - M7 wires / tracks
     - Cells, mean row (um2)
     - Cells, all rows (um2)
   * - Port strip
     - 11.45
     - 146 / 306
     - 99 / 219
     - 73 / 159
     - 154.6
     - 1,237
   * - Channel 0
     - 16.09
     - 308 / 447
     - 208 / 314
     - 168 / 214
     - 139.0
     - 1,112
   * - Column 0
     - 8.24
     - 31 / 0
     - 66 / 165
     - 47 / 109
     -
     -
   * - Channel 1
     - 14.55
     - 292 / 404
     - 197 / 281
     - 167 / 207
     - 173.3
     - 1,386
   * - Column 1
     - 8.24
     - 15 / 0
     - 42 / 165
     - 36 / 111
     -
     -
   * - Channel 2
     - 14.49
     - 182 / 403
     - 120 / 280
     - 108 / 206
     - 184.4
     - 1,475
   * - Column 2
     - 8.24
     - 18 / 0
     - 22 / 164
     - 21 / 109
     -
     -
   * - Control
     - 23.03
     - 206 / 623
     - 130 / 446
     - 104 / 322
     - 237.7
     - 1,902

The wires counted in a column's M3 run in the keep-outs at its edges. Of the
cells in the channels, logic (crossbar slices and route compute) takes 722 to
762 um2 a channel, write drivers 9 to 68 um2, hold buffers 10 to 13 um2,
spares 11 to 23 um2, and registers 133 um2 in channel 0 and 433 and 559 um2
in channels 1 and 2, where the placer put part of the input units' registers.

The ceilings are M3 72.3%, M5 70.1% and M7 80.7%. The free tracks a micron
are 27.8 (M3), 19.4 (M5) and 13.9 (M7) in a channel, and 20.0 (M5) and 13.3
(M7) over a column.

Route-table wires
-----------------

At most 74 route-table wires cross the middle of a port row in channel 0 on
M3, not the 244 of the plan's estimate, and none at channel 0's worst row.
The placer spreads the 232 table registers over channels 0 and 1 in port
rows 4 to 6, next to the route compute that reads them, so the tables form
no channel-long bus. Their wires are part of the M3 figures above.

Derived widths
--------------

A region's width between keep-outs is the larger of its wire width and its
cell width. The wire width is the least width at which the channel's M3 at
its ceiling, plus M5 and M7 at theirs over the channel and the column east of
it, carry the worst row's wires. The cell width holds the mean row of cells
at the stated density of 70%.

.. list-table:: Derived widths at 70% density
   :header-rows: 1

   * - Region
     - Worst row wires
     - Wire width (um)
     - Cell width (um)
     - Width (um)
   * - Channel 0
     - 805
     - 13.39
     - 9.31
     - 13.39
   * - Channel 1
     - 713
     - 11.34
     - 11.61
     - 11.61
   * - Channel 2
     - 470
     - 5.93
     - 12.35
     - 12.35
   * - Control
     - 440
     - 9.80
     - 15.92
     - 15.92
   * - Sum
     -
     -
     -
     - 53.27

A die 93.08 um deep, the most that the goal of 16,286 um2 allows at the
released height, leaves 51.73 um for these four regions after the margins
(5.18 um), the strip (11.45 um) and three columns with their keep-outs
(8.24 um each). At 70% the regions need 53.27 um, a die 94.62 um deep and
16,555 um2, so the derived depth exceeds the goal by 1.54 um.

The cause is the cells of channel 2 and the control region, whose widths are
set by cells, not wires. Held to the goal, these two regions carry their
422 um2 of cells a row in 26.80 um, a density of 74%. The goal stays. The
first floorplan therefore keeps channels 0 and 1 at their wire widths (13.39
and 11.34 um, the wires binding channel 1 once the cells may go to 74%) and
splits the rest between channel 2 and control in proportion to their cells
(11.71 and 15.09 um), and its global route decides whether 74% holds.

What was not measured
---------------------

The measurement reads global route guides, not detailed wires, and the worst
boundary of a port row's middle half, not every boundary. Cell areas are
stepping A's after placement, repair and the clock tree, with stepping A's
RTL, and the compact runs stepping C's (6 um2 more after the scan swap).
