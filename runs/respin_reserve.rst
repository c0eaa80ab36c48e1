Respin reserve in stepping A
============================

Run ``signoff_b_eq`` left stepping B 162 ps short at SS on a stepping A
layout that had closed with +27.8 ps. Two causes showed in its paths. Change
1's spare NOR2x1 and AO22x1, both RVT, cost about 130 ps in the allocation
loop, where stepping A had left 28 ps. Change 2's set path started at the
route result of each port, about 1,040 ps after the clock edge, and crossed
the tile to the flag. The change scripts also found their nets by matching
bench signatures, which had picked a wrong net three times.

A new stepping A layout was built with four changes, each judged by a trial
of both change scripts on the global route (``make stepping-b-trial``):

- the tapped signals keep their names through synthesis and layout, and the
  scripts read them from ``eco/stepping_b_taps.txt``;
- every spare gate is SLVT, and the clusters of the control region also hold
  INVx2, NAND2x2, NOR2x2 and AO22x2 for change 1;
- placement and repair work with 150 ps more setup uncertainty on every
  register that a grant loads (``flow/loop_reserve.sdc``), a flow setting
  that sign-off does not see;
- change 2 taps the range compare, about 500 ps after the edge, and forms
  each port's terms beside its taps.

Trials and runs
---------------

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Stepping A setup
     - Stepping B setup
     - Finding
   * - ``respin_trial_100``
     - 100 ps reserve on the input VC state, counters and allocator
     - +24.5 ps (estimate)
     - -76.6 ps (estimate)
     - ``credit_error``, ``link_lost`` and ``request_ready`` also take the
       grant and had no reserve; input counts 13 ps short
   * - ``respin_trial_150``
     - 150 ps reserve, on all output VC state and the agent's grant registers
     - +32.6 ps (estimate)
     - +13.4 ps (estimate)
     - change 1 costs 89 ps (NOR2x2 38 ps, AO22x2 51 ps); flag path +153 ps
   * - ``respin_keep``
     - routed, taps under ``keep``
     - 
     - +22.8 ps, equivalence fails
     - 1,919 loop registers differ: synthesis formed the complement of some
       ready signals from their fan-in, and repair cloned three drivers
   * - ``respin_timing``
     - ready VCs under ``dont_touch``, copies of a tap masked too
     - +60.5 ps, hold +8.2 ps
     - 
     - stepping A sign-off timing of the new layout
   * - ``respin_b``
     - terms placed at the route compare, flag flop keeps its name
     - 
     - +20.7 ps, hold +4.7 ps
     - every register proved, no cell added, removed, resized or moved

Estimates come from the trial's placement wire model on the globally routed
database. The other figures are the sign-off command's, from extracted
parasitics, with ``--only`` on the checks named in the runs table.

The equivalence failure of ``respin_keep`` shows the hazard of tapping by
name. Under ``keep`` the net stays, but other readers may take the same value
from elsewhere. The signature cross-check found, for example, that input 1's
ready VC 1 was also carried by ``net1449``, an inverter of a complement that
synthesis had formed beside the kept net::

    ready_1_1 = u_allocator.g_input[1].vc_ready[1]: 3 nets:
        net1449 (true), u_allocator.g_input[1].vc_ready[1] (true), _10168_ (inverted)

Under ``dont_touch`` every reader goes through the named net, and the
equivalence check then proved every register. On the way, the per-port terms
of change 2 had first been placed by the centre of the write head's loads,
in the control region, so an unbuffered kept net crossed the tile and reached
0.326 ns slew at a spare NOR2 (limit 0.32 ns). The terms now sit beside the
drivers of their taps.

The worst stepping B path of ``respin_b`` runs through change 1::

    Startpoint: g_port[3].u_credit.free[3]$_SDFF_PP1_
    Endpoint: u_agent.response_vc[0]$_SDFFE_PP1P_
      spare_80_fast_nor/Y (NOR2x2_ASAP7_75t_SL)   0.7057
      spare_95_fast_mux/Y (AO22x2_ASAP7_75t_SL)   0.7538
                                                   0.0207   slack (MET)

Its endpoint, the agent's response VC, was not among the reserved registers.
It met with 20.7 ps, so the reserve was left as it is.

The whole sign-off of the new stepping A layout, run ``signoff_respin``
(``signoff run signoff/switch_tile.toml -j 8 --record``), ended with
``SIGNOFF PASS switch_tile: 28 passed`` and wrote the figures of
runs/signoff.csv (excerpt in runs/signoff_respin.txt).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_record`` (before)
     - ``signoff_respin`` (after)
   * - Setup slack, SS
     - +27.8 ps
     - +60.5 ps
   * - Hold slack, FF
     - +5.1 ps
     - +8.2 ps
   * - Port register skew, SS (bar 55.6 ps)
     - 52.4 ps
     - 53.9 ps
   * - Clock slew, TT
     - 39.4 ps
     - 35.5 ps
   * - Static IR, VDD and VSS (estimate)
     - 1.73%, 2.40%
     - 1.29%, 2.39%
   * - Power (estimate)
     - 50.9 mW
     - 51.2 mW
   * - Placed cells, utilization
     - 50,052, 53.2%
     - 50,810, 53.7%
   * - Synthesized cells
     - 38,489
     - 38,449
   * - SLVT share (own check)
     - 2.0%
     - 11.0%

The whole sign-off of stepping B on it, run ``signoff_respin_b``
(``signoff run signoff/switch_tile_b.toml -j 8 --record``), ended with
``SIGNOFF OPEN switch_tile-b: 28 passed; open: frozen``. The one open item is
the frozen check's M1 row, a listed fault of the check: it counts the VIA12
landings of 165 rerouted nets on M1 pins as M1 changes, although neither
stepping has an M1 wire and every GDS layer through M1 is the same in both
(``make check-lower-layers``, 475,260 merged M1 shapes). Excerpt in
runs/signoff_respin_b.txt.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_b_eq`` (before)
     - ``signoff_respin_b`` (after)
   * - Setup slack, SS
     - -162.5 ps, 1,815 endpoints
     - +20.7 ps
   * - Hold slack, FF
     - +5.2 ps
     - +4.7 ps
   * - Change 1, change 2
     - 30 and 28 gates, 1 flop
     - 24 and 29 gates, 1 flop
   * - Cells added, removed, resized, moved
     - not measured (the flag flop took the register's name)
     - 0, 0, 0, 0
   * - Port register skew, SS (bar 55.6 ps)
     - not run
     - 53.6 ps
   * - Static IR, VDD and VSS (estimate)
     - not run
     - 1.29%, 2.39%
   * - Power (estimate)
     - not run
     - 51.3 mW

The bench, coverage and mutant figures of this run come from the testbench
before the directed cases of ``all_vcs`` were extended (coverage 99.4% of
lines and branches, mutants 26 of 30 and 18 of 20).
