Stepping B, spare-cell ECO
==========================

Stepping B was made on the routed database of run ``signoff_main`` by
``make stepping-b-final``: the net signatures, the two change scripts and the
routing of the changed nets, then the flow's final report and GDS merge. The
changes use spare cells only. The router took 3 to 7 s for 160 to 170 changed
nets and left no violation in any round. Each round was judged by ``signoff
run signoff/switch_tile_b.toml --only equiv,frozen,slack,electrical`` (run
``signoff_b_eq``, repeated), by the twelve bench runs with ``+stepping=b`` on
the routed netlist in the four-state simulator, and by ``make
check-lower-layers``.

.. list-table::
   :header-rows: 1

   * - Round
     - Change 1 gates
     - Change 2 gates
     - Setup, SS
     - Bench on the routed netlist
     - Equivalence
   * - flag beside the agent, seven runs for signatures
     - 30
     - 28
     - -279 ps, two slew violations
     - not run
     - flag register unpaired (spare name)
   * - flag in the middle of the ports, renamed
     - 30
     - 27
     - -162 ps
     - not run
     - flag differs
   * - twelve runs for signatures
     - 30
     - 30
     - -181 ps
     - all pass
     - flag differs
   * - after the runs gained a full-VC and an odd bad VC head on every port
     - 30
     - 34
     - not routed (over 30 gates)
     - the earlier netlist fails ``credit``
     - not run
   * - flag taken before the input error check
     - 30
     - 26
     - -159 ps
     - all pass
     - flag differs
   * - narrowest cones, heads one bit off ``MGMT_ID``
     - 30
     - 28
     - -162 ps (change 1: -133 ps, 1,815 endpoints)
     - all pass
     - every register proved

Setup
-----

Change 1 sits in the allocation loop, which had +28 ps in stepping A. The
path below is typical: the NOR2 that forms the waiting signal and the masking
AO22x1, both spare cells, drive what a two-drive cell drove before.

::

    remap8826/Y (AO21x2_ASAP7_75t_SL)       0.7121
    _40831_/Y (INVx1_ASAP7_75t_R)           0.7405
    spare_68_nor/Y (NOR2x1_ASAP7_75t_R)     0.7862   +45.6 ps
    spare_69_mux/Y (AO22x1_ASAP7_75t_R)     0.8733   +87.2 ps, 6 loads
    ...
    slack (VIOLATED)                       -0.1319

Change 2 starts at the route compare of each port, which arrives about
1,040 ps after the clock edge, and crosses the tile to the flag register.
Keeping the flag in the spare flop nearest the middle of the ports, and
forming its next state in two or three gates after each pair of ports, took
the miss from -279 ps to about -160 ps and cleared the slew violations. The
AOI22x1 of a port pair still drives 14 fF of wire in 128 ps.

Neither miss can be repaired within the respin's rules, because no cell may
be added or resized. The remedy lies in stepping A, as the plan foresaw for
change 1: the allocation loop and the route compare need a reserve of about
150 ps for the spare gates, or spares of higher drive beside them. That means
a new stepping A layout and a new stepping B on it.

Nets and equivalence
--------------------

Change 1 was proved in every round: every register of the changed netlist
has the next state of the synthesized patched RTL. The flag register of change
2 followed the patched RTL in its gates, so each difference lay in a net taken
from the signatures that matched its RTL signal over the runs used but is
another function. Each round found one more, and the testbench gained the
directed case that tells it apart:

- an accept net that was really the valid head, which a head for a full VC
  tells apart;
- management ID matches that also held the single-request check, whose fan-in
  cone is wider than the plain compare's;
- compares that a DPID one bit off ``MGMT_ID`` tells apart.

The routed netlist holds the valid head of each port but not the accepted
head, and the accepted-head flag took 34 gates. The specification therefore
takes the flag from the head before the input error check. In the last round,
with the narrowest cones and the heads one bit off ``MGMT_ID``, equivalence
proves every register of stepping B, the flag included, against the
synthesized patched RTL, and change 2 takes 28 gates.

M1
--

The frozen check counts about 170 nets whose VIA12s changed, because the
router lands each changed net on its cell pins again, and a VIA12 has an M1
landing. Each landing (18 x 22 nm) lies inside the M1 pin, and no net has M1
wire in either stepping. ``make check-lower-layers`` merges every GDS layer
up to M1 in both steppings and finds all 14 the same (472,516 merged M1
shapes in each), and it fails on a copy with one added M1 shape, as it must.
It stands in for the frozen check's M1 item, which stays pending as a fault
of the check.
