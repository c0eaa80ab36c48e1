Congestion at the port strip's east edge
========================================

The first global route after the clock tree (``grt_first_tree``) left no gcell
edge over its raw capacity, but 2,889 edges over the capacity that remains
after the platform's 25% reserve, by 4,745 tracks. Nearly all of it was
horizontal, in the 3 um east of x = 11.4 um, at the port strip's east edge,
evenly over the eight port rows:

.. code-block:: text

   [INFO GRT-9010] 2889 gcell edges exceed the adjusted capacity by 4745 tracks; all have free tracks.
   violation type: Horizontal congestion
       comment: capacity:21 usage:31 congestion:10
       bbox = (13.6800, 26.7900) - (14.2500, 27.3600) on Layer -

Cause
-----

Each port row of the strip is a region that only its group may enter, and the
group held only the row's registers. The placer put the 2,289 port buffers
just outside, at x = 14 to 16 um. Every flit wire then ran from its pin across
the strip to its buffer, back west to its register, and east again to the
logic, crossing the strip's east edge three times. The hold buffers that the
designed clock skew calls for filled the strip, with 555 on scan inputs
between input and output registers of one chain. Over macro column 0 only M6
runs east-west, and its reserve left 6 tracks a gcell against 7 wires.

Fixes
-----

#. ``flow/port_buffers.tcl`` (before resizing) moves each port buffer to its
   pin's height at the strip's west edge and into the port's group.
#. ``flow/scan_stitch.tcl`` stitches each chain from the output registers
   through the others to the input registers, so no shift path runs from an
   earlier clock to a later one. Hold buffers fell from 4,185 to 3,366.
#. ``flow/global_route.tcl`` reserves 10% on M6 and M7, which hold no cell pin,
   and keeps 25% on M2 to M5. A first try with
   ``set_global_routing_region_adjustment`` over the macro columns
   (``grt_region_cut``) doubled the excess, because that command only cuts
   capacity.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Edges over the reserve
     - Tracks over the reserve
     - Setup WNS (ps)
   * - grt_first_tree
     - none
     - 2,889
     - 4,745
     - +23.1
   * - grt_port_buffers
     - port buffers at the pins, four taps a port row
     - 1,047
     - 1,148
     - +19.0
   * - grt_region_cut
     - M6 cut over the macro columns
     - 1,895
     - 2,255
     -
   * - grt_upper_reserve
     - 10% reserve on M6 and M7
     - 120
     - 124
     - +17.2
   * - grt_scan_order
     - chains from late to early clocks
     - 67
     - 67
     - +14.7
   * - grt_output_taps
     - output taps set later (see the clock tree record)
     - 135
     - 138
     - +22.3

What is left lies in the strip's last gcell column (x = 13.1 to 14.2 um) in
port rows 1 to 4, one track an edge, among the input hold buffers. No edge is
over its raw capacity, and the detailed route of ``route_first`` ended with no
violation in its 7th iteration.

Not checked: the remaining excess over the reserve was not removed, and the
hold buffers were not moved out of the strip.
