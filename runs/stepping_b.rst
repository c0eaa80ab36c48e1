Stepping B, first ECO
=====================

Stepping B was made on the routed database of run ``signoff_main`` by
``make stepping-b-final``: the net signatures, the two change scripts and the
routing of the changed nets, then the flow's final report and GDS merge. The
changes use spare cells only. The router took 7 s for the 160 changed nets and
left no violation. The layout was then judged by ``signoff run
signoff/switch_tile_b.toml --only equiv,frozen,slack,electrical`` (run
``signoff_b_eq``) and by ``make check-lower-layers``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Change 1
     - Change 2
   * - Spare gates (limit 30 each)
     - 30
     - 27, and one spare flop
   * - Worst setup slack, SS
     - -132 ps (1,816 endpoints miss)
     - -162 ps
   * - Equivalence with the patched RTL
     - every register proved
     - the flag register differs

Cause of the setup misses
-------------------------

Change 1 sits in the allocation loop, which had +42 ps in stepping A. The
path below is typical: the masking AO22x1, a spare cell, drives the six loads
that a two-drive cell drove before, and the NOR2 that forms the waiting
signal comes first.

::

    remap8826/Y (AO21x2_ASAP7_75t_SL)       0.7121
    _40831_/Y (INVx1_ASAP7_75t_R)           0.7405
    spare_68_nor/Y (NOR2x1_ASAP7_75t_R)     0.7862   +45.6 ps
    spare_69_mux/Y (AO22x1_ASAP7_75t_R)     0.8733   +87.2 ps, 6 loads
    ...
    slack (VIOLATED)                       -0.1319

Change 2 starts at the route compare of each port, which arrives about
1,040 ps after the clock edge, and crosses the tile to the flag register. The
first version kept the flag beside the agent and missed by 279 ps, with two
slew violations on its long wires. Keeping it in the spare flop nearest the
middle of the ports and forming the flag's next state in two or three gates
after each pair of ports brought that to -162 ps with no slew violation. The
AOI22x1 of the port pair still drives 14 fF of wire in 128 ps.

Neither miss can be repaired within the respin's rules, because no cell may
be added or resized. The remedy lies in stepping A, as the plan foresaw for
change 1: the allocation loop and the route compare need a reserve of about
150 ps for the spare gates, or faster spares beside them. That means a new
stepping A layout and a new stepping B on it.

Equivalence
-----------

Change 1 is proved: every register of the changed netlist has the next state
of the synthesized patched RTL. The flag register of change 2 does not. Its
gates follow the patched RTL, so one of the nets taken from the signatures
carries another signal that happened to match over the seven runs used. The
next run takes all twelve bench runs.

M1
--

The frozen check counts 169 nets whose VIA12s changed, because the router
lands each changed net on its cell pins again, and a VIA12 has an M1 landing.
Each landing (18 x 22 nm) lies inside the M1 pin, and the changed nets use no
M1 wire (0 um of M1 in both steppings). ``make check-lower-layers`` merges
every GDS layer up to M1 in both steppings and finds all 14 the same
(472,516 merged M1 shapes in each), and it failed on a copy with one added M1
shape, as it must. It stands in for the frozen check's M1 item, which stays
pending.
