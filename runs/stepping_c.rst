Stepping C, class rule bit
==========================

Stepping C is change 3 on the routed stepping B database: ``CLASS_RR`` in
``MGMT_ID`` bit 31, a spare flop that holds it, its write and read-back, and
the second AND term of change 1's offer gates. Each placement of the change
was judged by ``make stepping-c-trial``, which makes the change on the routed
stepping B database without routing it and times both with wires estimated
from placement. The last one was then routed (``make stepping-c-final``) and
judged by ``signoff run signoff/switch_tile_c.toml --only slack,electrical``
(run ``signoff_c_timing``) and ``--only size,equiv,rtl,structure,frozen,goals``
(run ``signoff_c_logic``).

Trials
------

The first trial kept the bit in the spare flop nearest the ``MGMT_ID`` clock
gate, beside the write strobe and data. The flop's inverted output then drove
the two fast inverters at the offer gates over about 110 um of wire, and the
bit became the latest input of the allocation loop::

    spare_30_flop/QN (SDFHx1_ASAP7_75t_R)        30.0 fF  461 ps slew   624.1
    spare_94_fast_inverter/Y (INVx2_ASAP7_75t_SL)                       727.4
    spare_95_fast_mux/Y (AO22x2_ASAP7_75t_SL)                           804.0
    ...
    slack (VIOLATED)                                                   -11.9

The second trial moved the flop to the spare cluster nearest the middle of
the offer gates and formed its next state beside the clock gate from the gate's
enable. That enable also holds the reset term, and the reset arrives from its
port 550 ps after the clock edge, so the long wire to the flop's data input
now sat at the end of a reset path (-24.8 ps at ``spare_100_flop/D``). Taking
the write strobe from the two terms of the enable without the reset, and the
reset from the reset tree beside the flop, removed that path. The reset net
that the stepping B helper picks is the port buffer's output, whose driver is
nearest by its own place, so the new pin lengthened the whole tree and a
clock gate of the agent missed by 6.4 ps. The change now takes the reset net
with a pin nearest the flop, following buffers and inverters with their
polarity.

.. list-table::
   :header-rows: 1

   * - Trial
     - Worst setup, estimated
     - Worst path
   * - stepping B, no change (``stepping_c_trial``, before the change)
     - +11.0 ps
     - allocation loop through change 1
   * - flop beside the clock gate (``stepping_c_trial_gate``)
     - -11.9 ps
     - from the flop through the fast inverters into the loop
   * - flop among the offer gates, strobe from the gate's enable
       (``stepping_c_trial_enable``)
     - -24.8 ps
     - ``rst_n`` through the enable to the flop
   * - write strobe without reset, reset from the port buffer's net
       (``stepping_c_trial_port_reset``)
     - -6.4 ps
     - ``rst_n`` to an agent clock gate, over the longer reset tree
   * - reset from the reset tree net nearest the flop
       (``stepping_c_trial``)
     - +11.0 ps
     - allocation loop through change 1, as in stepping B

In the last trial the paths through change 3 have +132 ps or more, and the
bit reaches the offer gates about 250 ps after the clock edge.

Routed
------

The router took about 1 s for the 54 changed nets and left no violation.
Change 3 takes 10 spare gates and one spare flop (``make check-eco-counts``),
and 16 change 1 gates get their second AND term wired.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stepping B (``close_mark_signoff_b``)
     - Stepping C (``signoff_c_timing``, ``signoff_c_logic``)
   * - Setup, SS, func
     - +20.7 ps
     - +16.8 ps
   * - Hold, FF
     - +4.7 ps
     - +5.3 ps
   * - Equivalence with the synthesized patched RTL
     - pass
     - pass
   * - RTL proof
     - pass
     - pass
   * - Frozen check, M1 row
     - 165 VIA12 landings (tool fault)
     - 53 VIA12 landings (tool fault)

The worst setup path is stepping B's, through the NOR2 and AO22x2 of input 7's
change 1 gates. It gains no gate. The output of the NOR2 carries 5.41 fF
against 4.57 fF in stepping B, because the bit's net and the rerouted tie net
of that cluster now run beside it, and the path is 3.9 ps slower::

    spare_80_fast_nor/Y (NOR2x2_ASAP7_75t_SL)   5.41 fF   0.7085
    spare_95_fast_mux/Y (AO22x2_ASAP7_75t_SL)             0.7571
    ...
    slack (MET)                                           0.0168

The frozen check finds every cell, pin, the outline and the clock tree as in
stepping B, and fails its M1 row on the VIA12 landings of the rerouted nets, as
it does for stepping B. ``make check-lower-layers`` finds every GDS layer
through M1 of stepping C equal to stepping A's (14 layers, 475,260 merged M1
shapes) and stands in for that row, which ``signoff/pending`` lists.
