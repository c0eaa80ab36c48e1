Switch tile integration notes
=============================

The switch tile (``switch_tile``) is one of eight identical tiles of the CXL 3
fabric switch. It is a flat ASAP7 block clocked by ``core_clk`` at 900 MHz,
or at 1,000 MHz in the 1 GHz grade (see Speed grade 1 GHz).
The outline was frozen with the RTL: a die of 109.512 um east to west by
174.960 um south to north (19,160 um2) around a core of 104.33 by 170.64 um,
the same in every stepping and given in the LEF of each build. Every flit and
credit pin is on the west edge, where the hardened port strip abuts. Clock,
reset and scan pins are on the south edge, and the north and east edges have
no pins. The behaviour at the ports is specified in "Switch tile interface",
and the sizes below are derived in "Switch tile implementation plan", sections
Floorplan and RTL freeze.

Port strip
----------

The west edge holds 2,288 pins, 286 per port. Port p owns the row from
y = 21.33 p to 21.33 (p + 1) um above the core origin, ports 0 to 7 from
south to north. Within a port the pins run from south to north in this order:

.. list-table::
   :header-rows: 1

   * - Index in the port
     - Pins
   * - 0 to 137
     - ``flit_in_p[0]`` to ``flit_in_p[137]``
   * - 138 to 142
     - ``credit_out_p[0]`` to ``credit_out_p[4]``
   * - 143 to 280
     - ``flit_out_p[0]`` to ``flit_out_p[137]``
   * - 281 to 285
     - ``credit_in_p[0]`` to ``credit_in_p[4]``

Pins with an even index are on M4 and pins with an odd index on M6. The pins
of a port are 0.064 um apart and centred in its row, so pin i of port p lies
at about y = 21.33 (p + 0.5) + 0.064 (i - 142.5) um from the core origin,
snapped to the nearest track of its layer. The core origin is at
(3.024, 2.16) um in die coordinates. The LEF of the build is the reference
for the exact positions.

Every port is registered inside the tile next to its pin. The budgets below
are the time the strip may take outside the tile. They count from the mean
clock arrival at the tile's registers, in both modes.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Budget (ns, min / max)
     - Assumed driver or load
   * - ``flit_in_p``
     - in
     - 0.0 / 0.400
     - BUFx4_ASAP7_75t_R
   * - ``credit_in_p``
     - in
     - 0.0 / 0.450
     - BUFx4_ASAP7_75t_R
   * - ``flit_out_p``
     - out
     - 0.0 / 0.400
     - 3 fF
   * - ``credit_out_p``
     - out
     - 0.0 / 0.450
     - 3 fF

On an input, a maximum of 0.400 ns means the strip's data reaches the pin no
later than 400 ps after the mean arrival, and a minimum of 0 means it changes
no earlier than the mean arrival. On an output, a maximum of 0.400 ns leaves
the strip 400 ps of the cycle after the pin, and a minimum of 0 means the
tile's output does not change before the mean arrival. The strip must carry
the credit bus unchanged, the link-reset code included.

Clock
-----

``core_clk`` enters at the south edge under the middle of channel 0, east of
the port strip. ``rst_n`` and ``scan_en`` are near the middle of the south
edge. The clock is 1.111 ns in functional mode (1.000 ns in the 1 GHz grade)
and 10 ns in scan shift. Inside the tile the port registers stay within 55 ps
(50 ps in the grade) of the mean arrival,
input registers at or before it and output registers at or after it. The
chip must clock the port strip so that its registers are aligned with that
mean arrival.

The latency from the ``core_clk`` pin to the mean arrival of the port
registers was 322 ps at the slow corner, 230 ps at the typical corner and
178 ps at the fast corner on the routed layout of run ``route_final``
(``make clock-report CLOCK_STAGE=6_final``, with the flow's extraction). The
macro clock pins led the register mean by 62, 44 and 33 ps. On the
signed-off layout the sign-off command measures the mean arrival of
``core_clk`` at the registers, from which the port budgets count, as 317 ps at
the slow corner, 226 ps at the typical corner and 175 ps at the fast corner
(run ``signoff_respin``, the same within 0.3 ps in ``signoff_respin_b``).
Balance the port strip's clock against these. In sign-off the port registers stay within 53.9 ps
of the mean at the slow corner in stepping A and within 53.6 ps in stepping
B. The tile has no other clock and no asynchronous input.

Reset
-----

``rst_n`` is active low and synchronous. It is timed like data, with a budget
of 0.0 / 0.550 ns from the mean arrival, so the chip must drive it from a
register clocked by ``core_clk``, behind a synchronizer if its source is
asynchronous. Hold it low for at least 8 cycles, because flits that a
partner granted up to the first cycle in which it saw the link-reset code can
still arrive until the fifth cycle of the code.

A reset of the tile is a reset of its eight links. While in reset the tile
sends no valid flit and drives the link-reset code (valid with VC 15,
``5'b11111``) on every ``credit_out_p``. The code starts in the cycle after
``rst_n`` is first sampled low and ends in the cycle after it is first
sampled high. A tile whose partner shows the code holds its counters for that
link at 0, drops or closes the packets on it, and restarts as stated in
"Switch tile interface", section Link reset. A tile can be reset alone while
its partners run. The tile accepts a flit from the first cycle in which
``rst_n`` is sampled high.

Scan
----

The tile has 16 scan chains, from ``scan_in[k]`` to ``scan_out[k]`` on the
south edge. Every register is on a chain, spare registers included. With
``scan_en`` high the chains shift at up to 100 MHz, and the clock gates pass
the clock. ``scan_en`` must be low in functional mode, where ``scan_out``
carries no meaning. The chain order, length and inversions are given in the
chain report (``scan_chains.csv``) of each set of views. The chains of
steppings A, B and C hold 480 or 481 flops each, in the same order.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Budget (ns, min / max)
     - Assumed driver or load
   * - ``scan_en``
     - in
     - 0.0 / 0.550
     - BUFx4_ASAP7_75t_R
   * - ``scan_in[15:0]``
     - in
     - 0.0 / 0.550
     - BUFx4_ASAP7_75t_R
   * - ``scan_out[15:0]``
     - out
     - 0.0 / 0.550
     - 5 fF

Power
-----

The supply pins VDD and VSS are the tile's M9 straps, 25 um apart and
alternating VSS and VDD from the west. Each strap is two 2 um wires 6 um
apart (centre to centre), because the rule deck allows no M9 wire wider than
2 um. The tile's static IR analysis
feeds its grid only at the chip's assumed bump sites. These lie on a 50 um
grid for each rail, with VDD and VSS offset by 25 um in x and y, on the
centre line of a strap of their net. In die coordinates the VDD bumps are at
x = 33.8 and 83.8 um, y = 14.7, 64.7, 114.7 and 164.7 um, and the VSS bumps at
x = 8.8 and 58.8 um, y = 39.7, 89.7 and 139.7 um. Each bump pad is taken to
cover 12 um of the two wires of its strap, and feeds each wire at points
2 um apart (``scripts/bump_sources.py`` writes them). Each macro is taken to draw the
1.2 mW of the specification, and the kit's placeholder internal power of the
macro's Liberty view is left out (``scripts/macro_liberty.py``).

The drop was signed off at this one alignment of the tile to the bumps, so
every copy must keep it. Place each copy in orientation R0 (north), with its
origin at x = 50i - 8.824 um and y = 50j - 39.66 um from a VSS bump of the
chip's grid (i and j integers), so that a VSS bump centre falls on the tile's
point (8.824, 39.66) um. Neither tile dimension is a multiple of 50 um, so
copies that are stacked or placed side by side must be spaced at a multiple of
50 um (for example a 200 um pitch north to south, which leaves 25.04 um
between copies). A copy at another offset or orientation sees a different
number of bumps on its straps and must be analysed again with its own sites.

The limit of 3% of the supply per rail (21 mV at 0.70 V) covers the whole
on-die drop from the bumps to the cells. The chip's grid above the tile must
therefore add no drop between a bump and the tile's M9 strap under it. If it
does, the chip and the tile must share the 3% budget, and the tile is
analysed again with its share, because the two drops add. At the signed-off
alignment the tile reads 1.29% on VDD and 2.39% on VSS in every stepping
(estimates, at about 51 mW). A chip grid that adds more than 0.61% of the
supply on VSS or 1.71% on VDD therefore breaks the 3% limit.

Steppings
---------

Three steppings are delivered. Stepping B is a metal-only change of stepping A:
its cells, their places, the pins, the outline and every mask through M1 are
those of stepping A, so you can swap one for the other above M1 alone. Its
function differs in two places, which "Switch tile interface" gives: a ready
response-class VC goes ahead of the request-class VCs at each input, and
``ERROR_FLAGS`` bit 16 holds the down-phase miss flag. No register tells the
steppings apart, so software that reads bit 16 must know the stepping from the
chip's own identification.

The two steppings time alike at the ports. Their port budgets and the clock
tree are those of stepping A. Inside the tile, stepping B's spare gates take
some of the allocation loop's slack: setup at SS is met with +60.5 ps in
stepping A and +20.7 ps in stepping B, and hold at FF with +8.2 and +4.7 ps.
Stepping A's layout was placed and repaired with 150 ps more setup
uncertainty on the allocation loop, so that stepping B's change there still
meets setup. That reserve is a setting of the layout flow only, and the SDC
views of every stepping carry the functional constraints without it. The
status table of the README gives each stepping's other figures.

Stepping A is signed off. Stepping B passes every check of its whole
sign-off but one: the frozen check's M1 row stays open, because the check
counts the VIA12 landings of 165 rerouted nets on M1 pins as M1 changes,
although the landings lie inside the pins and neither stepping has an M1
wire. The mask comparison between the steppings (``make check-lower-layers``)
stands in for that row and finds every GDS layer through M1 equal.

Stepping C is a metal-only change of stepping B, made for the case that the
customer does not approve stepping B's class priority. Its function is
stepping B's until software sets ``MGMT_ID`` bit 31 (``CLASS_RR``), which
turns the input stage back to round-robin between the classes. The bit resets
to 0, so firmware written for stepping B runs unchanged and keeps the class
priority.

Write the bit in every tile before traffic starts, the tiles nearest the
requester first. The write is a request-class packet, and at every tile that
it crosses with the bit at 0 it waits behind each ready response-class VC of
the input it arrives on, with no bound on an input that carries responses
without a gap. Software can't choose that input, because the route tables fix
the path. Written in this order, each later write crosses only tiles that
already run round-robin, where its wait is bounded. A write to set the bit
back to 0 in a running fabric has no such bound. The new rule applies from 1
cycle after the agent executes the write, and every flit that leaves after
the write's response was allocated under it. Write the same value to every
tile of the chip, because the rule of one tile does not change the order in
which its neighbours send.

Firmware must write every bit that a register does not list as 0 (for example
``MGMT_ID`` = 0x00000123, not 0xFFFFF123). Stepping B ignores such bits, but
stepping C takes ``MGMT_ID`` bit 31 as ``CLASS_RR``.

Stepping C keeps stepping B's cells, places, pins, outline, clock tree and
every mask through M1, and so stepping A's. Change 3 uses one spare flop and
10 spare gates, and wires the second AND term of the 16 gates of change 1.
The bit adds no gate to the allocation loop, but its wires run beside the
loop's spare gates, and setup at SS is met with +16.8 ps against stepping B's
+20.7 ps. Hold at FF is met with +5.3 ps. Like stepping B, stepping C passes
every check of its whole sign-off but the frozen check's M1 row, which counts
the VIA12 landings of 53 rerouted nets, and ``make check-lower-layers`` finds
every GDS layer through M1 of stepping C equal to stepping A's.

Speed grade 1 GHz
-----------------

The 1 GHz grade (``switch_tile_1ghz``) is a new layout of stepping C's
function for the chip's fast bin, with ``core_clk`` at 1,000 MHz. It drops
into the released tile's slot: the die, every pin's shape, layer and place,
and the strip's order are those of stepping A, and its sign-off holds them
to stepping A's routed layout. Its function is stepping C's cycle for cycle,
with ``CLASS_RR`` resetting to 0, so the firmware notes above apply to it
unchanged. The port budgets are the same in picoseconds, because the strip is
hardened. Its cells and their places are its own, so no metal-only change of
stepping A, B or C applies to it, and its spare cells have a map of their own.

Connect the grade as you connect stepping A, with these differences:

- Clock the tile at up to 1,000 MHz. Its port registers stay within 50 ps of
  the mean clock arrival at every corner, 5% of the period.
- Budget 1.334 mW a macro, the released 1.2 mW scaled with frequency. The
  power and drop figures of the grade rest on that and on the macro's
  typical-only model, so they are estimates.
- Take the grade's timing views, not stepping A's. ``make views-1ghz`` writes
  them to ``build/views/grade_1ghz``, with the Liberty libraries named
  ``switch_tile_1ghz_slow`` and ``switch_tile_1ghz_fast``.

The README's targets table gives the grade's figures and sign-off state.

Compact derivative
------------------

The compact derivative (``switch_tile_compact``) is a new layout of stepping
C's function in 15% less area, for the chip's cost-down derivative. Its die
is 92.880 x 174.960 um against stepping A's 109.512 x 174.960 um. The die
height, the west edge and every west pin's shape, layer and place are those
of stepping A, so the tile abuts the same port strip, and its sign-off holds
them to stepping A's routed layout. The clock, the port budgets, the firmware
notes of stepping C and the 1.2 mW a macro are unchanged. Its cells and their
places are its own, so no metal-only change of stepping A, B or C applies to
it, and its spare cells have a map of their own.

Connect the compact as you connect stepping A, with these differences:

- Leave 16.632 um less depth for the tile. The east edge lies at x = 92.880 um
  of the tile's origin.
- Take the south pins from the compact's LEF. The clock, reset, scan enable
  and scan pins stay on the south edge on M5, but sit further west, because
  the released rule places them by the core's width.
- Feed the same bump sites. The compact keeps the four bump columns that lie
  within its die (VSS at x = 8.8 and 58.8 um, VDD at 33.8 and 83.8 um), and
  stepping A's VSS strap at x = 105.8 um is gone with the die east of
  92.88 um.
- Take the compact's views. ``make views-compact`` writes them to
  ``build/views/compact``. The cell is named ``switch_tile`` and its Liberty
  libraries ``switch_tile_slow`` and ``switch_tile_fast``, as stepping A's,
  so a chip uses one or the other.

The README's targets table gives the compact's figures and sign-off state.

Hand-off views
--------------

The Makefile builds these views from the routed database of each stepping:
``make views`` writes stepping A's to ``build/views/base``, ``make views-b``
stepping B's to ``build/views/stepping_b``, ``make views-c`` stepping C's
to ``build/views/stepping_c`` and ``make views-1ghz`` the 1 GHz grade's to
``build/views/grade_1ghz``. Each view rests on the
macro's typical-only model and the 1.2 mW a macro of the specification (see
SRAM model).

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the tile's layout merged with the kit's cell layouts
   * - LEF
     - outline, pins, supply pins on M9 and obstructions
   * - Liberty
     - one file per corner, SS (0.63 V, 100 C) and FF, each written in its
       own tool session with only that corner loaded
   * - Netlist
     - routed Verilog netlist, with spare cells and scan chains
   * - SPEF
     - parasitics extracted from the routed layout
   * - SDC
     - the constraints the tile is signed off with, for the functional and
       shift modes
   * - Routed database
     - the router's database and the same layout as DEF, from which a later
       metal-only change starts
   * - Spare cell map
     - every spare cell with its cell type, place and orientation, and in
       steppings B and C the net that each used spare drives, or for a used
       spare flop the register it holds (``spare_cells.csv``)
   * - Scan chain report
     - every flop of each chain in order from ``scan_in`` to ``scan_out``,
       with its cell and whether the bit at its scan input is the complement
       of the bit at ``scan_in`` (``scan_chains.csv``). It is written only by
       a scan shift of the routed netlist that passed, and for steppings B and
       C only if every chain holds stepping A's flops in stepping A's order

Each Liberty view is written alone so that no arc takes another corner's
delays. The views are written from constraints without driving cells, so the
driver of the clock port is not counted into each arc.

The kit has no layout for ``fakeregfile_32x46``. The GDS holds an empty cell
of that name at each of the 24 macro sites, and the chip must replace it with
the real memory's layout and check the result.

SRAM model
----------

The buffer macro ``fakeregfile_32x46`` has only a typical Liberty view
(0.70 V, 25 C): 218 ps from clock to read data, and 50 ps setup and hold.
The tile uses the same figures at every corner, with a 10% derate. Every
figure that rests on them is an estimate. This covers the internal read,
write and address paths, the hold margin at the macro inputs, and the offset
of the macro clock branch. The port arcs in the Liberty views run between
pins and port registers and pass through no macro. The power of 1.2 mW per
macro is an assumption as well. When a characterized view of the real memory
is available, the tile must be timed and analysed again with it.
