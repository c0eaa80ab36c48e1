Switch tile implementation plan
===============================

The switch tile (``switch_tile``) is an eight-port, input-queued
virtual-channel router of a CXL 3 fabric switch, built flat in ASAP7 for a
900 MHz ``core_clk`` (1.111 ns). Each port has a 32-entry buffer made of three
``fakeregfile_32x46`` macros, and an 8x8 crossbar, 138 bits wide and cut into
three 46-bit slices, joins the buffers to registered outputs. Every flit and
credit pin is on the west edge, where the hardened port strip abuts. What is
seen at the ports and registers is specified in "Switch tile interface". This
plan tells you how the tile is built, placed and clocked, and why.

The plan counts about 4,500 flops and 30,000 other cells, about 4,600 um2 of
cells. Every size below that rests on that count is an estimate. The first
synthesis and the first placement replace them, and the last section lists
which run replaces which figure. ``NUM_VC`` stays a parameter but is held at 6
(Switch tile design review, R5).

Pipeline
--------

A flit passes five register stages. The table gives the cycle at whose end
each stage writes its registers, for a flit that is on ``flit_in_N`` in cycle
t and meets no contention.

.. list-table::
   :header-rows: 1

   * - Stage
     - Registered at the end of
     - Work
     - Placed in
   * - E1 IR
     - t
     - ``flit_in_N`` and ``credit_in_N`` are registered next to their pins
     - port strip
   * - E2 RC/BW
     - t + 1
     - route compute on head flits, flit written to its VC's region in all
       three macros at one address, credit counters take ``credit_in``
     - channel 0, macros, control region
   * - E3 VA/SA
     - t + 2
     - VC and switch allocation. The grant registers the read address, the
       crossbar select, the output VC and ``credit_out_N``
     - control region
   * - E4 BR
     - t + 3
     - macros capture the read address
     - macro columns
   * - E5 ST/OR
     - t + 4
     - read data, crossbar slice, output register on ``flit_out_M``
     - channels, port strip

The flit is therefore on ``flit_out_M`` in cycle t + 5, against a limit of 7.
Each stage is there for a reason. E1 and E5 exist because every port is
registered at its pin. The buffer write needs its own edge, and route compute
runs beside it. Allocation spans all eight ports and takes a whole cycle. The
read address is registered at the grant and captured by the macros one edge
later, because driving the grant straight into 24 macros would add over
100 um of wire and 100 ps of macro setup (50 ps setup on a clock 50 ps early)
to the allocation loop. The macro read is synchronous, so its data arrives in
E5, which also holds the crossbar and the output register.

The same stages set the credit timing. A grant at the end of t + 2 puts the
credit on ``credit_out_N`` in t + 3, a turnaround of 3 cycles. A credit on
``credit_in_M`` in cycle c reaches its counter at the end of c + 1, can be
used by a grant in c + 2, and lets a waiting flit out in c + 5. Between two of
these tiles the credit loop of one VC is therefore 8 cycles for 5 entries,
which gives the per-VC figure of "Switch tile interface", section Latency and
throughput.

Allocation and credit loop
--------------------------

Allocation reads only registered state. For each input VC this is whether its
oldest flit is in the buffer and what the packet holds (output port and VC,
head, tail, drop). For each output VC it is a free bit and a credit-available
bit (counter above 0). The input stage picks one ready VC per input by
round-robin. The output stage picks one requester per output, among the eight
inputs and the config agent's response, also by round-robin. A head's switch
request counts only if its VC allocation succeeds in the same cycle. Because
each output VC belongs to one output port, the output arbiter also decides
between two heads that want the same output VC.

The grant takes a credit, frees the buffer entry, claims the output VC for a
head and releases it for a tail. The next cycle's free and credit-available
bits are formed beside the grant, not after it: each is computed for both
outcomes from the current counter and the arriving credit, and the grant only
selects one. The loop is then the two arbiters and a mux, so a VC can be
granted in back-to-back cycles while it holds credits. Round-robin pointers
move only when their grant is used, which keeps the input arbiters from
running in step.

The allocators and the credit counters sit in the middle rows of the control
region (ports 3 and 4), so no request or grant wire is longer than about half
the tile height.

Stepping B change 1 puts a mask of two spare gates in front of each input
arbiter, which cost about 130 ps at SS with x1 RVT spares. Placement and
repair therefore work with 150 ps more setup uncertainty on every register
that a grant loads (``flow/loop_reserve.sdc``). The reserve is a flow setting
only. Sign-off and the hand-off views time the tile with the functional
constraints, in which the loop then shows its reserve as slack.

One VC alone carries at most 0.625 flit per cycle, and a port reaches one
flit per cycle with two or more active VCs. The tile must carry at least 5
flits per cycle under the load given in "Switch tile interface", section
Latency and throughput. The margin is small, so the Python cycle model must
reach it with the testbench's phases and partner turnaround before the RTL is
frozen.

Buffers
-------

Each input has three macros that share one write address and one read
address. Macro k holds flit bits 46k to 46k + 45, so a flit is written and
read as three 46-bit slices in the same cycle. The write mask is tied high.
VC v owns entries 5v to 5v + 4, and entries 30 and 31 are never used. The
stored VC and valid bits are not sent. The output register takes the valid
bit from the grant and bits [133:130] from the allocated output VC.

A macro can be written and read in the same cycle at different entries. A
freed entry is never written before its read. Its credit leaves in the cycle
after the grant, so a partner's flit reaches the entry no earlier than the
edge after the output register has taken the read data. The read enable is asserted only for a grant and the write enable only
for an accepted flit.

Route compute and config agent
------------------------------

Route compute for port N sits at the west side of channel 0 in port N's row,
beside the input register. The route-table registers (``MGMT_ID``,
``DOWN_RANGE_p``, ``UP_ENTRY_h``, 244 bits) sit in the middle rows of
channel 0 and run north and south to every port's route compute.

The config agent sits in the control region. It reads a granted management
request through a ninth read tap on the read buses of channels 0 and 1
(payload [79:12]). Its response enters the output register of the port that
the request came from through a 2:1 mux in channel 0, west of macro column 0,
and competes for that output as a ninth requester. Its buses are spread over
all eight port rows (see Wires across the macro columns).

Floorplan
---------

Outline
~~~~~~~

The core area follows from the cells and macros at the starting utilization
of 47%:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Basis
   * - Cell area
     - 4,600 um2
     - plan's estimate (4,500 flops, 30,000 other cells)
   * - Macro area
     - 2,451 um2
     - 24 x 6.08 x 16.8 um
   * - Core area
     - 15,003 um2
     - (4,600 + 2,451) / 0.47
   * - Depth x height
     - 96.8 x 154.9 um
     - west edge 1.6 times the depth
   * - Height as built
     - 155.52 um
     - 576 rows of 0.27 um, 72 rows (19.44 um) per port row
   * - Depth as built
     - 96.50 um
     - 1,787 sites of 0.054 um, giving 15,007 um2 and 47.0%

If the first synthesis counts 48,000 cells with the same flops, the cell area
is about 5,930 um2 and the same rules give a core of about 106 by 169 um. The
outline is fixed at RTL freeze from the measured area, and every width below
is derived again then (see RTL freeze).

Regions, west to east
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Region
     - x from (um)
     - Width (um)
     - Contents
     - Width set by
   * - Port strip
     - 0
     - 12.96
     - port buffers, IR and OR registers and their hold buffers, one port per
       row in pin order, clock spine
     - cell area at no more than 60% density
   * - Channel 0
     - 12.96
     - 17.28
     - route compute and route tables (west side), response muxes, crossbar
       slice for bits 0 to 45 and its write drivers
     - north-south wires
   * - Macro column 0
     - 30.24
     - 7.70
     - macro 0 of every port
     - macro and keep-out
   * - Channel 1
     - 37.94
     - 8.64
     - crossbar slice for bits 46 to 91, write drivers
     - north-south wires
   * - Macro column 1
     - 46.58
     - 7.70
     - macro 1 of every port
     - macro and keep-out
   * - Channel 2
     - 54.28
     - 8.64
     - crossbar slice for bits 92 to 137, write drivers
     - north-south wires
   * - Macro column 2
     - 62.92
     - 7.70
     - macro 2 of every port
     - macro and keep-out
   * - Control region
     - 70.62
     - 25.88
     - input-unit control in each port's row, allocators and credit counters
       in rows 3 and 4, config agent, status counters
     - remainder

The control region holds the remaining cells, about 2,040 um2 by the plan's
estimate, and so runs at about 51%.

Macros
~~~~~~

Column k holds macro k of every port, stacked south to north in port order,
in orientation R0 so that the pins face west into channel k. Each macro sits
in its own port row with a keep-out of 1.08 um on its west side for pin
access and 0.54 um on its east side, which puts the macro origins at
x = 31.32, 47.66 and 64.00 um on this outline. The floorplan script places
port 0's macros flush with the south edge of the core and port 7's flush with
the north edge, spreads the others evenly between and snaps them to the M4
tracks. Each column is a placement blockage over its whole height, so the
gap between two macros of a column (2.64 um on this outline) stays empty.

Pins
~~~~

The west edge holds 8 x 286 = 2,288 pins, port 0 to port 7 from south to
north. Within each port the order is ``flit_in``, ``credit_out``,
``flit_out``, ``credit_in``, each bus from bit 0 upward, and the layers
alternate between M4 and M6. The edge could take the 2,288 pins at
155.52 / 2,288 = 0.068 um. The pins are placed at 0.064 um instead, one M6
pitch of the kit's technology LEF, so each layer has a pin every 0.128 um.
That is every second M6 track and every 2.67 M4 tracks (0.048 um pitch),
snapped to the nearest track, which leaves at least one free track between
neighbours on a layer. A port's 286 pins then span 18.30 um, centred in its
19.44 um row. The edge uses 1,144 of 3,240 M4 tracks and 1,144 of 2,430 M6
tracks.

The south edge holds ``core_clk`` under the middle of channel 0, ``rst_n``
and ``scan_en`` near the middle of the edge, and the 32 scan pins spread
along it. The north and east edges have no pins.

Port strip
~~~~~~~~~~

The strip's width comes from its contents at no more than 60% density
(Switch tile design review, R10).

.. list-table::
   :header-rows: 1

   * - Contents of one port row
     - Count
     - Area (um2)
   * - IR and OR registers (SDFHx1)
     - 286
     - 104.2
   * - Port buffers (BUFx2)
     - 286
     - 20.8
   * - Hold buffers (HB1xp67, one per input bit at most)
     - 143
     - 8.3
   * - Clock gates, clock buffers and output muxing
     - about 27
     - 3.3
   * - Total
     -
     - 136.7

At 60% the row needs 136.7 / (0.6 x 19.44) = 11.72 um. The strip is made
12.96 um wide (six M5 strap pitches), which gives 54%.

Each port row of the strip is a region that only its group may enter. The
group holds the row's IR and OR registers and its port buffers, and each port
buffer is placed at the strip's west edge at the height of its pin. Left out
of the group, the buffers were placed just east of the strip, and every flit
wire crossed the strip's east edge three times.

Wires across the macro columns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every east-west wire that crosses a macro column must use M6 over the macros
(the macros block M1 to M4) or M4 in the 2.64 um gap between two macros. Per
port row that gives 303 M6 tracks, less 16 taken by the two M6 strap pairs,
plus 53 M4 tracks in the gap, so 340 free tracks. M2 in the gap is left as
margin. The table counts every net that crosses each column in one port row.

.. list-table::
   :header-rows: 1

   * - Nets in one port row
     - Column 0
     - Column 1
     - Column 2
   * - Write data to macros 1 and 2
     - 92
     - 46
     - 0
   * - Crossbar output of slices 1 and 2 to the output register
     - 92
     - 46
     - 0
   * - Read address and read enable
     - 6
     - 6
     - 6
   * - Write address and write enable
     - 6
     - 6
     - 6
   * - ``credit_in`` to the counters
     - 5
     - 5
     - 5
   * - ``credit_out`` from the grant
     - 5
     - 5
     - 5
   * - Arrival fields to input control (valid, head, tail, VC)
     - 7
     - 7
     - 7
   * - Route result (output port, output VC, agent, drop)
     - 8
     - 8
     - 8
   * - Output control (valid, VC, tail and poison for a closed packet,
       inserted flit)
     - 8
     - 8
     - 8
   * - Crossbar select
     - 4
     - 4
     - 4
   * - Output register clock gate enable
     - 1
     - 1
     - 1
   * - Scan, reset and clock
     - 3
     - 3
     - 3
   * - Subtotal
     - 237
     - 145
     - 53
   * - Config agent buses, one eighth of 173, 207 and 207
     - 22
     - 26
     - 26
   * - Total
     - 259
     - 171
     - 79
   * - Share of the 340 free tracks
     - 76%
     - 50%
     - 23%

The agent's buses are the request tap (34 bits from each of channels 0 and 1,
and a 3-bit select), the 80-bit response bus into channel 0, and the route
table write (31) and read (25) buses. Carried in one row they would put
column 0 at 410 wires, above the 340 tracks, so they are spread evenly over
the eight port rows. Column 0 is the first place to look in the global-route
overflow map of the trial placement (Switch tile design review, R11).

Global routing keeps the platform's reserve of 25% on M2 to M5, where cell
pins are reached, and reserves 10% on M6 and M7. These layers hold no cell
pin, and M6 carries every east-west wire over a macro column.

Channels
~~~~~~~~

North-south wiring sets the channel widths. M5 and M7 are open over the
macros, so a channel can use the column east of it too. After the strap
pairs, M5 and M7 give about 31.6 free tracks per um. Channel 0 carries about
692 wires (the eight 46-bit read buses of slice 0, the 244 route-table bits
and the 80-bit response bus) against about 790 tracks over channel 0 and
column 0, and about 240 more on M3 if half of M3 in the channel stays free.
That is 67% with M3 and 88% without, so the route-table bits, which change
only on a management write, should take M3. Channels 1 and 2 carry their 368
read-bus wires against about 517 tracks, which is 71%.

Spare cells
~~~~~~~~~~~

Spare clusters are placed as fixed cells before global placement, clear of
the macros, on a grid whose pitch is at most 24 um (Switch tile design
review, R12). The script widens the pitch from 4 um until the clusters reach
2% of the standard cell area, and adds a cluster between each pair of grid
rows in the middle rows of the control region, beside the allocators. On the
frozen RTL this gives a 14.25 um pitch and 102 clusters. The spare-cell reach
script measures the farthest point from each type on a 1 um grid, 11.7 um at
most on the routed layout, against the 20 um reach.

Every cluster holds one each of INVx1, NAND2x1, NOR2x1, AOI22x1, a MUX2 made
of AO22x1 and its own INVx1 (the kit has no MUX2), and SDFHx1. The gates are
SLVT, because a respin gate lands on a path that was closed without it. A
cluster in the control region also holds INVx2, NAND2x2, NOR2x2 and AO22x2,
so that a gate in the allocation loop can drive an arbiter's request loads.
The 102 clusters take 111.5 um2, 1.6% of the routed cell area. Spare inputs
are tied through tie cells and connected on M2 and above, so a change needs
no edit through M1. Spare flops sit on ``core_clk`` leaves and on the scan
chains.

Clocking
--------

``core_clk`` enters at the south edge under channel 0. A root buffer beside
the pin drives the trunk, which feeds three branches: the control branch, the
spine and the macro branch. The spine driver stands at the middle of the port
strip's east side, and the spine runs north and south along the strip. In
each port row the spine has four taps, one each for the input registers that
run free (valid and credit registers), the clock gate of the input data bank,
the output registers that run free and the clock gate of the output data
bank. The trunk, spine and taps are placed by script and kept as placed. The
tree builder builds the leaves below every tap and below the control branch,
with a skew limit of 20 ps.

The port registers must stay within 55 ps of the mean clock arrival, the
larger of 5% of the period and 30 ps. Input registers are clocked before the
mean and output registers after it, which eases hold on the 0 ps minimum
input budget and on the outputs. After the tree is built, the flow measures
every register at the slow corner and puts delay buffers in front of the
taps until each group sits at its aim. The delay buffers shrink more than the
rest of the tree at the fast corner, so the output taps are set by their
earliest register, with room for that shrink.

The 24 macros have 48 clock pins (``wclk`` and ``rclk``) of 25 fF each. They
are taken off the clock before the tree is built and joined afterwards to a
branch of their own, with one buffer for each macro column and one BUFx12f at
each macro. Delay buffers in front of that branch set its lead over the
register mean. The lead absorbs the macros' 50 ps hold time and gives the
read path the same margin. This offset is set by the script and reported with
every build, not left to the tree builder.

.. list-table::
   :header-rows: 1

   * - Registers
     - Aim at the slow corner
     - Rule at every corner
   * - Input registers (IR)
     - each tap centred 20 ps before the mean
     - mean - 55 ps to mean
   * - Output registers (OR)
     - earliest register of each tap 22 ps after the mean
     - mean to mean + 55 ps
   * - Macro clock pins
     - 55 ps before the mean on average
     - 25 to 75 ps before the mean
   * - Other registers
     - the tree builder's skew
     - within 55 ps where a port path ends (``rst_n``)
   * - Clock pin slew at the typical corner
     -
     - at most 60 ps

``make clock-report`` prints the arrival of each group at the slow, typical
and fast corners and fails when a group leaves its rule. It reads the
database of the clock tree stage unless you give another, for example
``CLOCK_STAGE=6_final`` for the routed layout. The figures of each build are
in the run records.

Because input registers are clocked earlier than output registers, each
scan chain is stitched from the output registers through the other registers
to the input registers, so no shift path runs from an earlier clock to a
later one.

Clock gates are built from the ``clock_gate`` wrapper with its test enable on
``scan_en``. They gate the IR and OR data banks of every port, the
configuration registers and the status counters. Valid bits and the credit
registers load every cycle and are not gated.

The clock latency from the ``core_clk`` pin to the mean arrival is measured by
the clock report and given in "Switch tile integration notes".

Scan
----

Every flop is replaced by SDFH after the floorplan, spare flops included. The
flops are stitched by location after a first global placement into 16 chains
of equal length, from ``scan_in[k]`` to ``scan_out[k]`` on the south edge.
With the plan's 4,500 flops and 102 spare flops, a chain holds about 288
flops. In shift mode ``scan_en`` is held at 1, ``core_clk`` runs at 100 MHz
(10 ns) and the clock gates pass the clock. ``scan_en`` gets its own buffer
tree. The scan check writes the chain order in a chain report, which the
hand-off views carry.

Power
-----

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - cell rails
   * - M5
     - vertical
     - 0.12
     - 5.4
     - straps, crossing every macro to reach its M4 supply pins
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps joining M5 to M7, crossing every macro
   * - M7
     - vertical
     - 0.544
     - 10.8
     - mesh
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - mesh
   * - M9
     - vertical
     - two 2.0 um wires a strap, 6 um apart
     - 50 (rails 25 um apart)
     - the tile's supply pins, under the assumed bumps

The static drop must stay within 3% of the supply on each rail, 21 mV at the
typical 0.70 V. Each macro is taken to draw 1.2 mW, so the macros alone draw
28.8 mW, 1.92 W/mm2 over the core. The cells' power comes from the workload
run on the final netlist.

The grid is fed only at the chip's assumed bump sites, never over every M9
strap, which would hide most of the drop (Switch tile design review, R13).
The bumps are taken to lie on a 50 um grid for each rail, VDD and VSS offset
by 25 um in x and y, on the centre lines of the M9 straps: VDD at
x = 33.8 and 83.8 um, VSS at x = 8.8 and 58.8 um (die coordinates), with the
y positions given in "Switch tile integration notes". Each bump pad feeds the
two wires of its strap over 12 um, at points 2 um apart (``power.sources``,
written by ``scripts/bump_sources.py``). M9 is resistive in this kit and the
rule deck allows no M9 wire wider than 2 um, so each strap is two wires. The
3% then covers the whole on-die drop from the bumps, and "Switch tile
integration notes" states this assumption for the chip.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the registers, in both
modes. The setup corner is SS (0.63 V, 100 C) and hold is checked at SS and
FF, with 30 ps setup and 8 ps hold uncertainty. Cells and nets are derated by
5% early and late. The macro has only a typical view, so its arcs are derated
by 10%.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget outside (ps)
     - Left inside the tile (ps)
   * - ``flit_in`` to IR
     - 400
     - 681, less up to 55 for an early IR clock
   * - ``credit_in`` to IR
     - 450
     - 631, less up to 55
   * - OR to ``flit_out``
     - 400
     - 681, less up to 55 for a late OR clock
   * - OR to ``credit_out``
     - 450
     - 631, less up to 55
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 550
     - 531 in functional mode
   * - Register to macro input (write data, addresses, enables)
     - none
     - 981, because the macro clock is 50 ps early and setup is 50 ps
   * - Macro read to OR (E5)
     - none
     - about 1,050, of which the plan estimates about 515 are used

All minimum budgets are 0 ps. The inputs meet hold because the IR clock is at
or before the mean, and the outputs because the OR clock is at or after it.
At the macro inputs the 50 ps early clock cancels the 50 ps hold time.

The read path starts with the macro's 218 ps clock to read data, which the
10% derate raises to about 240 ps, and the early macro clock gives back 50 ps.
Its figures rest on the typical-only macro model and stay estimates until a
characterized view exists. At most 35% of the cells may be SLVT.

Stepping B
----------

Stepping B is a metal-only change of the routed stepping A database, signed
off as ``switch_tile-b`` with the same limits. It makes two changes:

#. At each input, a ready response-class VC masks the request-class VCs at
   the switch allocation stage, in place of round-robin between them. This is
   up to 30 gates, in the allocation loop, which is why the spare clusters
   are densest beside the allocators.
#. A sticky status flag, read in band, is set when a down-phase packet is
   dropped because its DPID lies outside every enabled down range. A
   management request addressed to the tile never sets it. This is one spare
   flop and up to 30 gates (Switch tile design review, R6).

Only spare cells are used. No cell is added, moved or resized, and no layer
through M1 changes. Each change is a Tcl script on the routed database, with
the RTL and test changes as a patch that the build applies to a copy. It is
proved equivalent to the patched RTL and signed off with the same limits as
stepping A.

The change scripts find the nets that they tap by name. The RTL keeps them
through synthesis (``keep``, and ``dont_touch`` for the ready VCs, whose every
reader must go through the named net), and the flow keeps them from repair,
which would otherwise merge a buffer or an inverter pair into a tap and drop
its name. ``eco/stepping_b_taps.txt`` lists them. Where repair has split a
tap's loads onto a copy of its driver, the script masks the copy too. The
signature matching of ``scripts/eco_signatures.py`` (``make
stepping-b-signatures``), which compares each net's value in the bench runs
with the RTL signal, is kept as a cross-check only. Equivalence with the
synthesized patched RTL proves the taps.

.. list-table::
   :header-rows: 1

   * - Change
     - Logic
     - Spare cells
   * - 1, per input
     - ``open = ~(ready[2] | ready[3])``, then ``offer[v] = ready[v] & open``
       for v = 0 and 1
     - NOR2x2 and two AO22x2 of the control region, and one AO22x2 more for
       each copy of a ready net
   * - 2, per port
     - ``write_head & vc[0]`` and ``~mgmt_hit & ~any_range``, each beside the
       drivers of its taps at the port's route compare
     - AO22 and NOR2
   * - 2, per pair of ports
     - ``~(miss of one | miss of the other)``
     - AOI22
   * - 2, flag
     - ``next = reset_n & (miss | flag & ~clear)``, read into bit 16 of the
       response data when ``ERROR_FLAGS`` is read
     - two NAND2, four AO22, a NOR2, two inverters and the spare flop nearest
       the middle of the port pairs

The flag's set path starts at the range compare of each port, about 500 ps
after the clock edge, where the route result that it once tapped came at
about 1,040 ps. The spare flop keeps its name, place, cell and connections
to the clock and scan chain. Equivalence pairs it with the flag register by
its next state, so the frozen check counts no cell added or removed.

Before a stepping A layout is routed, ``make stepping-b-trial`` makes both
changes on its placed or globally routed database and times them with
estimated wires. ``make check-eco-counts`` counts the gates and the flop of
each change from the change's spare map, checks that every wired spare is
listed, and compares every cell of stepping B with stepping A.

Stepping C
----------

Stepping C lets software choose the input-stage rule of stepping B change 1
in band, so that one mask set serves whichever rule the customer approves. It
is a metal-only change of the routed stepping B database, signed off as
``switch_tile-c`` with the same limits, and steppings A and B stay as they
are. Change 3 adds ``CLASS_RR``, bit 31 of ``MGMT_ID`` ("Switch tile
interface", section Class rule bit). The bit means round-robin between
classes and resets to 0, so stepping B's rule and every register's reset
value are kept (Switch tile design review, R19).

The bit lives in an unused bit of an existing read-write register and is
written through that register's own write strobe, ``write_enable &
select_mgmt_id``, the two terms of the ``MGMT_ID`` clock gate's enable
without its reset term. A register of its own would need an address compare,
a write strobe, read-back and the error status of an unmapped address,
rebuilt from flop outputs, which do not fit in 30 gates (R20). The spare flop
runs on an ungated ``core_clk`` leaf, so it holds its value through a
feedback term.

.. list-table::
   :header-rows: 1

   * - Part
     - Logic
     - Spare cells
   * - Bit register
     - ``next = reset_n & (write & write_data[31] | ~write & bit)``
     - the spare flop nearest the middle of change 1's offer gates, a NAND2,
       two inverters and an AO22 beside the ``MGMT_ID`` clock gate, and an
       inverter and an AO22 beside the flop
   * - Class rule
     - ``offer[v] = ready[v] & open | ready[v] & bit`` for v = 0 and 1 at
       each input
     - none: the second AND term of each change 1 AO22x2, whose B inputs are
       tied low in stepping B, takes ``ready[v]`` and the bit
   * - Bit to the allocators
     - the true bit from the flop's inverted output
     - two fast inverters, each at the middle of the offer gates of four
       inputs
   * - Read-back
     - ``response_data[31] = data | is_read & select_mgmt_id & bit``, read
       data bit 31 (response payload bit 79)
     - two AO22 beside the response data register of bit 31

The bit enters the allocation loop on the second AND term of gates that are
already there, so the loop gains no gate. Only the input pin load of the
AO22x2 B input is added to each ready net. The flop sits among the offer
gates, so the bit reaches them about 250 ps after the clock edge, well before
the ready signals, which come through the credit counters. The write strobe,
the write data and the read path have a whole cycle from the agent's
registers. The reset arrives late from its port, so the flop's reset term is
taken from the reset tree net with a pin nearest the flop, where the added
load lengthens the tree least. Change 3 takes one spare flop and 10 gates
against the limit of one flop and 30 gates, counted on the stepping B
netlist (``make stepping-c-trial``) before the specification was fixed.

The write travels on a request-class VC, which the rule it changes holds back
while a response-class VC of its input is ready (R21). The specification
counts the effect from the agent's execution of the request, and the
integration notes tell software to write the bit before traffic starts or
through an input without response-class load.

``eco/stepping_c.patch`` changes the stepping B RTL, and the build applies it
to a copy of the patched stepping B sources. ``eco/stepping_c.tcl`` makes
change 3 on the routed stepping B database. ``make check-eco-counts`` counts
change 3 with the others, and ``make check-lower-layers`` compares every mask
through M1 of steppings B and C with stepping A.

Speed grade 1 GHz
-----------------

The speed grade runs ``core_clk`` at 1,000 MHz (1.000 ns) for the chip's fast
bin. It is a new layout of the whole tile, not a metal-only change, and it
must fit the released tile's slot and abut the same port strip. It is signed
off as level ``switch_tile_1ghz`` with ``signoff/switch_tile_1ghz.toml`` and
the locked limits ``switch_tile_1ghz.limits.toml``, which differ from the
released limits only in the period and the macro power. The clock, the
``func`` and ``shift`` modes and the port names are unchanged. Steppings A, B
and C stay as released and keep their recorded figures.

.. figure:: figures/switch_tile_1ghz_floorplan.png
   :height: 400

   The routed grade of run ``grade_1ghz_record``, wiring and power grid
   hidden (``make grade-floorplan-figure``): the released port strip, macro
   columns and control region, with the grade's spare clusters (magenta).

What the grade keeps
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Kept from the released tile
     - Held by
   * - Outline
     - die of 109.512 x 174.960 um
     - [frozen] table against the routed stepping A layout (``outline``)
   * - Pins
     - every pin's shape, layer and place, and the strip's order
     - the same table (``ports``, ``pins``, ``pin_order``)
   * - Function
     - stepping C's, cycle for cycle, with the changes of steppings B and C
       written into the RTL and ``CLASS_RR`` resetting to 0
     - every bench run, with ``+stepping=c``
   * - Latency and throughput
     - 5 cycles uncontested, 0.625 flit per cycle on one VC and 1.0 on two,
       at least 5 flits per cycle under uniform random load
     - bench runs ``latency``, ``one_vc``, ``two_vc`` and ``workload``
   * - Test
     - full scan, clock gating, shift mode at 100 MHz
     - scan shift simulation, shift mode in sign-off
   * - Port budgets
     - 400 ps on flits, 450 ps on credits, 550 ps on reset and scan
     - limits
   * - Timing conditions
     - 30 ps setup and 8 ps hold uncertainty, 5% OCV (10% on the macro),
       setup at SS, hold at SS and FF
     - limits and constraints
   * - SLVT share
     - at most 35% of cells
     - ``make grade-checks``
   * - Static IR drop
     - at most 3% per rail, from the same bump sites
     - sign-off ``ir``
   * - Spare cells
     - about 2% of cell area, 1.8% to 2.4% after repair, each type within
       20 um
     - ``make grade-checks``

The released spare script sizes its clusters at 2% of the cell area before
placement, and repair adds cells after it, so stepping A ended at 1.60%. The
grade's own copy (``flow/grade_1ghz/spares.tcl``) aims at 2.6% before repair,
because the repair at 1.000 ns grew the cell area by about a quarter in the
trials. It gave 2.22% once routed (run ``grade_trials``). ``make grade-checks``
holds the share between 1.8% and 2.4%.

Timing budgets at 1.000 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~

The port strip is hardened, so its delays do not scale with the tile's clock.
The port budgets stay the same in picoseconds, and the part of each port path
left inside the tile loses the whole 111 ps. Budgets count from the mean clock
arrival at the registers, as in Timing budgets.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget outside (ps)
     - Left in the cycle (ps)
     - Left after 30 ps setup uncertainty (ps)
   * - ``flit_in`` to IR
     - 400
     - 600
     - 570, less up to 50 for an early IR clock
   * - ``credit_in`` to IR
     - 450
     - 550
     - 520, less up to 50
   * - OR to ``flit_out``
     - 400
     - 600
     - 570, less up to 50 for a late OR clock
   * - OR to ``credit_out``
     - 450
     - 550
     - 520, less up to 50
   * - ``rst_n`` to a register
     - 550
     - 450
     - 420 for the whole reset tree and the gates behind it
   * - ``rst_n`` to a clock gate enable
     - 550
     - 450
     - about 255, because the gate's clock is early and its setup long
   * - ``scan_en``, ``scan_in``, ``scan_out`` in functional mode
     - 550
     - 450
     - 420
   * - Register to macro input
     - none
     - 950
     - 870, after 50 ps of macro setup
   * - Macro read to OR
     - none
     -
     - about 940, an estimate

Reset has the least room. A clock gate is clocked ahead of its registers by
its own insertion delay (about 95 ps in the first trial), and its enable needs
about 70 ps of setup at SS. Of the 420 ps, the reset tree and the logic into
a clock gate's enable therefore have about 255 ps. The read path figure is the
released one less 111 ps and rests on the typical-only macro model.

The port registers must stay within 50 ps of the mean clock arrival at every
corner, which is 5% of the period. The sign-off rule for ASAP7 is the larger
of 5% of the period and 30 ps. Stepping A's port registers spread 53.9 ps at
SS in sign-off, so the grade's clock must hold its port registers closer to
the mean than stepping A's did. ``make grade-clock-report`` checks the bar.

Each macro is taken to draw 1.334 mW, the released 1.2 mW at 900 MHz scaled
with frequency, so the 24 macros draw 32.0 mW against 28.8 mW. The logic's
dynamic power grows by about a ninth as well. The grid and its feed points
are the released ones, so the drop is checked again by sign-off ``ir`` in the
grade's whole run. The power and drop figures rest on the typical-only macro
model and are estimates.

Path classes and fixes
~~~~~~~~~~~~~~~~~~~~~~

The function is fixed cycle for cycle, so no stage can be added and the time
must be found within the cycle. Every class of path is sized at 1.000 ns with
its worst slack and endpoint count, at placement and at global route, before
a fix is chosen (Switch tile design review, R30). ``scripts/path_classes.tcl``
sorts the paths by their ends into these classes:

* the allocation and credit loop, into the registers that a grant loads
* route compute, from the route tables to the route result
* reset, from ``rst_n`` to the state registers and the clock gate enables
* the config agent's response
* macro read to output register
* the port paths and scan

Each class gets a cause from its path report before it gets a fix. The fixes
are tried in this order:

#. Restructure the logic within its cycle, in the RTL of the grade
   (``eco/grade_1ghz.patch``, applied after stepping C's patch). For the loop
   this means flatter round-robin arbiters, one-hot selects and a copy of a
   high-fanout grant register for each consumer. For route compute it means
   the eight base and limit compares in parallel ahead of one priority
   select, with the hash and the table read beside them. Each change is
   proved against stepping C's RTL by equivalence (``make
   grade-eq-stepping-c``), and a register that moves is listed as retimed
   with its reason.
#. Place the allocators and credit counters where the loop's wires are
   shortest, within the fixed outline and pins.
#. Use useful skew where a path shows a donor (see Useful skew and shift-mode
   hold).
#. Use SLVT cells where the paths need them, within 35%.

The later levers were not needed. With the loop reserve, the loop's
counters and front registers kept 49.5 ps once routed on the released
floorplan, so the allocators and credit counters stay where stepping A has
them. No register gets useful skew beyond the released port and macro
branches, and repair chose SLVT for 18.0% of the cells.

The grade's RTL is at present stepping C's patched RTL unchanged. The route
compute restructure was built, proved equivalent and passed the testbench,
but it cost the loop 18 ps at global route in a run of each, and the routed
builds could not separate its effect from the spread between layouts. With
the loop reserve alone, route compute's paths kept more than 60 ps in the
grade's layout (trial t4), which signs off, and across the trials they moved
with the rest of the layout, from -2.1 ps (trial g2) to over 60 ps (Runs,
Route compute at 1.000 ns). It was withdrawn, and no other RTL change
was needed.

Run ``gap_1ghz`` synthesized stepping C's RTL for 1.000 ns and placed it on
the released floorplan with scan flops, clock gates, OCV and uncertainty, and
without the loop reserve.

.. list-table::
   :header-rows: 1

   * - Class
     - Placed, before repair
     - After the clock tree and repair, global route
   * - Reset
     - -49.6 ps, 12 endpoints failing
     - -1.9 ps, 2,002 endpoints under 60 ps
   * - Config agent's response
     - -21.5 ps, 1 endpoint failing
     - +32.2 ps
   * - Allocation and credit loop
     - -18.0 ps, 26 endpoints failing
     - +18.5 ps, 426 endpoints under 60 ps
   * - Route compute
     - none failing
     - +16.9 ps, 72 endpoints under 60 ps
   * - Macro read to output register
     - none failing
     - none under 60 ps
   * - Ports and scan
     - none failing
     - none under 60 ps

After repair the flow reported a worst slack of +18.5 ps from its own
estimate in the global route step. Timed again by class from the saved
database with global-route parasitics, reset missed by 1.9 ps. Neither is a
routed figure. These figures
decided three fixes. Reset has the most endpoints within 60 ps of failing
and no donor for useful skew, so it gets a reset tree of its own. The loop
meets 1.000 ns with 18.5 ps, short of the room that a metal-only change needs,
so it gets the loop reserve. Route compute's base and limit compare was mapped as a serial chain
of about 310 ps into the front registers, which a grant loads, so it was
restructured in the RTL and then withdrawn, as above.

Reset tree
~~~~~~~~~~

Reset stays synchronous and is not registered again inside the tile, because
the locked ``first_cycle`` and ``reset`` runs of the testbench fix its timing.
The 420 ps left after the port budget must cover the tree and the gates
behind it, so ``flow/grade_1ghz/reset_tree.tcl`` builds the upper tree after
global placement. It takes out the buffers and inverters that synthesis put
on ``rst_n`` and notes the sense of every gate behind them. Then it builds
the tree in the table.

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Placed at
   * - Root
     - BUFx12f
     - beside the ``rst_n`` pin on the south edge
   * - Spine, one node for each pair of the six row bands
     - BUFx12f
     - on the pin's x, at the boundary between the two bands of its pair
   * - Band driver, one for each band, side of the spine (west or east) and
       sense
     - BUFx12f for the true sense, INVx13 for the inverted sense
     - the centre of its loads
Each band is 28.44 um high, so a spine hop is about 57 um, which costs little
more than one buffer. The root and the spine are kept as built, with their
nets. Repair may resize a band driver and buffer below it. The worst reset
path ends at an agent clock gate, where repair shrank the band driver to BUFx3
and put a buffer behind it, and it met by 0.15 ps in the grade's whole sign-off
(run ``grade_1ghz_record``, the layout of trial t4 of ``grade_trials``). Two ways to shorten it were tried and dropped:
band drivers kept at their size, which loaded each spine node with 60 fF
(-28.9 ps, in a trial that also raised the loop reserve to 70 ps), and drivers of their own for the gates in front of clock gate
enables, kept as built (-25.8 ps, run ``grade_trials``, trial g2).

Placement and repair also time the reset input 25 ps later than its budget
(``flow/grade_1ghz/reset_reserve.sdc``), so that the tree and the gates behind
it keep some margin once routed. Sign-off uses the 550 ps budget.

Loop reserve
~~~~~~~~~~~~

Both respins so far changed the allocation loop, and stepping B change 1 cost
about 40 ps once routed. The grade must therefore keep a routed setup slack of
at least 40 ps at 1.000 ns on the registers that a grant loads, so that a
later metal-only change can land there (R34).
``flow/grade_1ghz/loop_reserve.sdc`` lists those registers and adds 60 ps to
their setup uncertainty, 90 ps in all, in placement and repair. With it the
routed slack on those registers came out between 38.9 and 71.5 ps in the
trials (run ``grade_trials``). A trial with 70 ps came out lower, at 30.2 ps,
because the repair then spent its effort elsewhere. Like the released reserve it is a flow setting only, and sign-off
and the hand-off views time the grade without it.

The reserve in placement left one register 1.1 ps short once routed: the
agent's ``link_lost``, at the end of a long path from the credit counters
whose last seven cells are LVT (run ``release_12``). A last change in the
final stage therefore works on the routed layout
(``flow/grade_1ghz/final_eco.tcl``). It extracts the parasitics, times the
registers that a grant loads as the check below does, and for each one under
45 ps (the aim and 5 ps) gives the SLVT flavour to the cells of its worst path
that drive one load, the one nearest the register first, until it has 45 ps. A
cell of another flavour has the same footprint and pins, so no wire changes; a
change that would leave less than the flow's 10 ps hold margin on a path
through the cell is undone. On the release layout it changed one cell,
``_68295_`` (OA331x1 from LVT to SLVT), and the routed slack of ``link_lost``
rose from 38.9 to 47.5 ps (run ``grade_loop_change``).

``make grade-loop-reserve`` runs ``scripts/loop_reserve.tcl`` on the routed
grade with the flow's parasitics and the grade's functional constraints,
takes the registers from the reserve file and fails below 40 ps. A shortfall
is listed as pending with its figure, and 1.000 ns must still be met.

Clock
~~~~~

The grade keeps the released trunk and branch scripts. Its tree builder is
bound to 12 ps of skew below each tap, against 20 ps in the released
settings, so that the output registers stay under the 50 ps bar at SS. In the
trials the output registers reached +47.3 to +49.8 ps at SS and stayed after
the mean at FF (``make grade-clock-report``).

Useful skew and shift-mode hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Useful skew is used on the loop's registers only where a path report shows a
donor, and on port registers only inside the 50 ps bar. Paths that start at a
port or a port register have no donor. The scan chains are stitched before
the clock tree, and one scan hop has only about 25 ps of hold margin at FF,
so a register clocked 30 ps late can fail hold against its chain neighbour in
shift mode (R31). Skew is therefore judged in both modes at FF. Hold is
repaired with the shift mode's constraints as well as the functional ones, or
the chains are stitched again by measured clock arrival.

Building the grade
~~~~~~~~~~~~~~~~~~

Make builds the grade when ``GRADE=1ghz`` is set, with the inputs and results
below in place of the released ones. The ``grade-`` targets set it for you.

.. list-table::
   :header-rows: 1

   * - Input
     - Grade
   * - RTL
     - ``build/grade_1ghz/rtl``, a copy of stepping C's patched RTL with the
       grade's own patch (``GRADE_PATCH``, none at present) applied
   * - Constraints
     - ``constraints/grade_1ghz/func.sdc`` at 1.000 ns and
       ``constraints/grade_1ghz/shift.sdc``
   * - Layout configuration
     - ``flow/grade_1ghz/config.mk``
   * - Released scripts read unchanged
     - outline, pins, macros, taps, grid, scan and port buffers, and the clock
       trunk, clock skew, global-route and final-report hooks
   * - Scripts of its own
     - post-floorplan, post-global-placement, reset tree, spares, post-CTS,
       the clock tree settings and the loop and reset reserves, in
       ``flow/grade_1ghz``
   * - Results
     - variant ``grade_1ghz``
   * - Sign-off
     - ``signoff/switch_tile_1ghz.toml``

The targets are ``make grade-synth``, ``grade-place``, ``grade-cts``,
``grade-grt``, ``grade-route``, ``grade-final``, ``grade-gds``,
``grade-checks``, ``grade-signoff-full``, ``grade-loop-reserve`` and the
other ``grade-`` forms of the released targets. Each one makes the RTL copy
first.

No RTL, constraint, script or setting that steppings A, B and C read
changes (R32). ``make check-release-inputs`` compares their build inputs with
release 1.1 (commit 565fe1c), and the clean ``make signoff`` rebuilds the
three steppings with their record checks as well as the grade.

The grade is signed off when the whole run of ``switch_tile_1ghz`` gives
SIGNOFF PASS and the project's own checks pass on it. If three different,
well-founded attempts leave setup open at 1.000 ns, the WNS, TNS and limiting
paths at 1.000 ns are listed as pending and in the README, and the best
1.000 ns database is handed off. A layout rebuilt for a longer period is
never the hand-off (R33).

Compact derivative
------------------

The compact derivative is the chip's cost-down tile. It holds stepping C's
function in 15% less area and abuts the same hardened port strip. It is a new
layout of the whole tile, not a metal-only change, and it is signed off as
level ``switch_tile_compact`` with ``signoff/switch_tile_compact.toml`` and
the locked limits ``switch_tile_compact.limits.toml``. These are the released
limits with a die area of at most 16,286 um2 in place of 19,161 um2. The
clock, the ``func`` and ``shift`` modes and the port names are unchanged.
Steppings A, B and C and the 1 GHz grade stay as they are and keep their
recorded figures.

.. figure:: figures/switch_tile_compact_floorplan.png
   :height: 400

   The routed compact derivative, wiring and power grid hidden (``make
   compact-floorplan-figure``): the released port strip and macro rows, the
   narrower channels and control region, and the spare clusters (magenta).

What the compact keeps
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Kept
     - Held by
   * - Function
     - stepping C's, cycle for cycle, from stepping C's patched RTL with no
       change
     - the locked testbench with ``+stepping=c`` and the equivalence checks
       of the compact's sign-off
   * - Clock and limits
     - 1.111 ns, and every limit of ``switch_tile.limits.toml`` but the die
       area
     - the locked limits
   * - West edge
     - the die height of 174.960 um, and every west pin's name, shape, layer
       and place in the strip's order
     - the [frozen] table against the routed stepping A layout (``ports``,
       ``pins``, ``pin_order``) and the compact's outline check
   * - South edge
     - clock, reset and scan pins, placed by the released rule on the
       compact's core, and no pin on the north or east edge
     - the outline check
   * - Spares
     - about 2% of cell area, each type within 20 um, spare flops on
       ``core_clk`` and the scan chains
     - the spare check, 1.8% to 2.4% after repair
   * - Power
     - the same grid and the chip's bumps at the same sites
     - sign-off ``ir`` with the released bump sources

Outline
~~~~~~~

The requirements' starting utilization of 47% and west edge of 1.6 times the
depth belong to the released tile and stay with ``switch_tile``. The compact
has an outline of its own (R36): the released height, the depth that the die
area goal allows, and the starting utilization that follows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Basis
   * - Die
     - 92.880 x 174.960 um, 16,250 um2
     - the deepest core on the 0.216 um grid within 16,286 um2
   * - Core
     - 87.696 x 170.640 um, 14,964 um2
     - the released margins
   * - Die area against stepping A
     - 15.2% smaller
     - 19,160 um2
   * - West edge over depth
     - 1.88 (die)
     - set by the height
   * - Starting utilization
     - 56.2%
     - 5,962 um2 of cells after the scan swap of stepping C's RTL and
       2,451 um2 of macros

``flow/compact/outline.tcl`` holds these figures and derives the regions from
them. The compact's outline check (``make compact-checks``) holds the die
height and west pins to stepping A's routed layout, the die area to the
locked goal and the utilization to the derived figure within 1 point.

Region widths
~~~~~~~~~~~~~

The depth is derived from the wiring and the cells, measured by region and
port row on stepping A's globally routed database (run ``compact_demand``,
R35). Each region's width between keep-outs is the larger of two widths:

* its north-south wires at the worst port row against a ceiling of track use
  on each layer, counting M3 in the channel and M5 and M7 over the channel
  and the macro column east of it;
* its cells of the mean port row at a density of 70%.

The ceilings are the highest use of any channel row in stepping A's global
route, which left no vertical edge over the reserve anywhere: M3 72%, M5 70%
and M7 81%. The route-table wires were counted apart on M3. At most 74 of
them cross a port row in channel 0, because the table registers are placed
beside the route compute that reads them, so they need no width of their own.

.. list-table::
   :header-rows: 1

   * - Region
     - Wire width (um)
     - Cell width at 70% (um)
     - Compact, between keep-outs (um)
     - Compact, macro edge to macro edge (um)
   * - Port strip
     -
     -
     - 11.45
     - 11.45 (released)
   * - Channel 0
     - 13.39
     - 9.31
     - 13.39
     - 14.47
   * - Channel 1
     - 11.34
     - 11.61
     - 11.34
     - 13.50
   * - Channel 2
     - 5.93
     - 12.35
     - 11.71
     - 13.88
   * - Control
     - 9.80
     - 15.92
     - 15.08
     - 16.16
   * - Sum of channels and control
     - 
     - 
     - 51.52
     - 58.01

At 70% the four regions need 53.27 um, against the 51.73 um that a die
93.08 um deep leaves, so the derived die is 94.62 um deep (16,555 um2). The
cause is the cells of channel 2 and the control region. The goal stays, and
the compact asks those two regions to carry their cells at 74%, while channels
0 and 1 keep their wire widths. The global route of the first compact
floorplan decided it: no vertical edge over the reserve, the highest use of
each layer within one point of stepping A's, and the same horizontal
overflow at the strip's east edge as stepping A (run ``compact_floorplan``).

The macro columns lie at x = 28.944, 48.546 and 68.472 um, in the released
rows. The row pieces between keep-outs are 11.3 um long at the least, below
the released 14 um, and each takes a tap cell at both ends. The tap rule then
holds without taps inside a piece, because no piece is longer than 25 um.

Power
~~~~~

The compact uses the released grid script, and its M9 strap pairs lie at the
released places: VSS at x = 5.8 and 11.8 um and at 55.8 and 61.8 um, VDD at
30.8 and 36.8 um and at 80.8 and 86.8 um. The east VDD pair ends at x = 87.8 um,
so a core that ends west of it, which is a die under about 90 um deep, would
lose that bump column. Stepping A's fifth VSS strap, at x = 105.8 um, lies east of the
compact's die. The one-sided VSS reach east of 61.8 um falls from about
45.5 um to 28.9 um, while the same current flows through a denser region.

Loop reserve
~~~~~~~~~~~~

The allocation loop keeps its north-south length, which the unchanged height
sets, and gets denser placement (R37). Placement and repair keep stepping A's
180 ps reserve on the registers that a grant loads (``flow/loop_reserve.sdc``),
and ``make compact-loop-reserve`` measures the routed setup slack on them
against 40 ps, as the grade's check does.

Spares
~~~~~~

Spares are sized as the grade sizes them, at 2.6% of the cell area ahead of
repair (R39). On the compact this gives a pitch of 11.5 um and 128 clusters,
140.1 um2, which is 1.97% of the routed cell area.

Frozen table
~~~~~~~~~~~~

The [frozen] table keeps ports, pins and pin order against the routed
stepping A layout (R38). Its ``except`` list names the 35 south pins, which
the released rule places on the shorter core: the clock under the middle of
channel 0, reset and scan enable at the middle of the edge, and the scan pins
spread along it. Stepping A's VSS strap east of the compact's die is not
reported as a change by the check, which refuses an ``except`` entry that
matches no change, so it is not listed.

Building the compact
~~~~~~~~~~~~~~~~~~~~

Make builds the compact when ``DERIVATIVE=compact`` is set. The ``compact-``
targets set it for you, and make stepping C's patched RTL first.

.. list-table::
   :header-rows: 1

   * - Input
     - Compact
   * - RTL
     - stepping C's patched RTL (``design_c.json``), unchanged
   * - Constraints
     - ``constraints/func.sdc`` and ``constraints/shift.sdc``, as stepping A
   * - Layout configuration
     - ``flow/compact/config.mk``
   * - Outline
     - ``flow/compact/outline.tcl``
   * - Released scripts read unchanged
     - pins, macros, keep-outs, taps, port buffers, clock trunk and clock
       skew, linked into ``flow/compact`` so that each reads the compact
       outline beside it; grid, scan, global-route and final-report hooks
       and the loop reserve from ``flow``
   * - Scripts of its own
     - post-floorplan, post-global-placement, post-CTS, spares and the clock
       tree settings, in ``flow/compact``
   * - Results
     - variant ``compact``
   * - Sign-off
     - ``signoff/switch_tile_compact.toml``

The targets are ``make compact-synth``, ``compact-place``, ``compact-grt``,
``compact-gds``, ``compact-checks``, ``compact-signoff-full``,
``compact-loop-reserve``, ``signoff-compact`` (the whole sign-off and the own
checks), ``views-compact`` and the other ``compact-`` forms of the released
targets. ``make demand`` measures the wires and cells of any variant's global
route. No RTL, constraint, script or setting that steppings A, B and C or the
grade read changes: ``make check-derivative-inputs`` compares their inputs
with commit 7a68df4.

RTL freeze
----------

The RTL is frozen at the state of commit 253f85c, the last change to its
logic. A later RTL change needs a reason from a report, a review or a failing
test, written in its commit. At freeze, synthesis of the frozen RTL
(``make synth``) counts 38,513 cells, 7,585 of them registers, and 7,317 um2
of cell and macro area. After the scan swap the standard cells take 5,903 um2, and the macros
2,451 um2. At 47% utilization and a west edge 1.6 times the depth, that gives
the frozen outline:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 104.33 x 170.64 um (17,803 um2)
   * - Die, width (east-west) x height (north-south)
     - 109.512 x 174.960 um
   * - Die area
     - 19,160 um2
   * - West edge over depth
     - 1.64 (core)

The cell area that sets the outline is kept in one place, ``flow/outline.tcl``,
so the outline does not move with later runs. The same script derives the
floorplan from it again: port rows of 21.33 um, in which a port's pins span
18.30 um, a port strip 11.45 um wide, channels of 17.17, 16.69 and 16.69 um
and a control region of 24.10 um, each measured to the macro edges with the
keep-outs included. The macro origins lie at x = 31.644, 54.432 and
77.166 um in die coordinates. These replace the widths of the Floorplan
section, which rest on the plan's estimate.

One change followed the freeze. Run ``signoff_b_eq`` showed that the change
scripts could not find their taps reliably by signature, so the tapped
signals were given ``keep`` and ``dont_touch`` attributes. The logic is
unchanged, and synthesis now counts 38,449 cells.

Estimates and the runs that replace them
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan's estimate
     - Measured, and the run
   * - Cell count and cell area
     - 34,500 cells, 4,600 um2
     - 38,513 cells, 4,866 um2 of standard cells (synthesis of the frozen RTL)
   * - Core outline
     - 96.50 x 155.52 um
     - 104.33 x 170.64 um (RTL freeze, above)
   * - Port strip density
     - 54%
     - strip 11.4 um wide from its contents at 60% (floorplan of the frozen RTL)
   * - Wires over column 0
     - 259 of 340 tracks per row
     - no gcell edge over raw capacity, 131 tracks over the 10% and 25% reserves (global route of ``route_final``)
   * - Spare reach
     - 15.15 um
     - 10.97 um at most on a 1 um grid (spare-cell reach script, placed design)
   * - Read path
     - about 515 of about 1,050 ps
     - setup met with +36 ps at the slow corner in sign-off (``signoff_full``), an estimate because of the typical-only macro
   * - Scan chain length
     - about 288 flops
     - 16 chains of 481 or 482 flops (chain report after stitching)
   * - Static IR drop
     - none
     - 1.46% on VDD and 2.39% on VSS at 50.9 mW, an estimate (run ``signoff_pdn2``, Runs, Static IR drop)
   * - Clock latency, pin to mean arrival
     - none
     - 322 ps slow, 230 ps typical, 178 ps fast (``make clock-report CLOCK_STAGE=6_final`` on ``route_final``)
