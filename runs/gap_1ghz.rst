Gap at 1.000 ns
===============

Run ``gap_1ghz`` sized what stepping C's function lacks at 1.000 ns before any
fix was chosen. Stepping C's patched RTL was synthesized against
``constraints/grade_1ghz/func.sdc`` and laid out on the released floorplan
with the released scripts: scan flops, clock gates, 5% OCV and 30 ps setup
uncertainty in, no loop reserve. The commands were::

    make grade-grt GRADE_PATCH= FLOW_VARIANT=grade_1ghz_gap SYNTH_DIR=build/grade_1ghz/gap_synth THREADS=8

and ``scripts/path_classes.tcl`` on each stage, which sorts the worst path to
every endpoint under a slack bar into classes by its start and end points.
Synthesis alone, with ideal clocks, gave -118.5 ps, all of it on reset paths.

Classes
-------

Placed (``3_5_place_dp``, placement wires, after buffering but before timing
repair), every failing endpoint:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst (ps)
     - Failing endpoints
     - Worst path
   * - reset
     - -49.6
     - 12
     - ``rst_n`` to ``g_port[6].u_credit.count[5]``
   * - agent response
     - -21.5
     - 1
     - ``g_port[2].u_credit.count[15]`` to ``u_agent.link_lost``
   * - allocation and credit loop
     - -18.0
     - 26
     - ``g_port[6].u_credit.count[15]`` to ``g_port[0].u_input.front_down[2]``
   * - route compute, macro read, ports, scan
     - none failing
     - 0
     -

After the clock tree and its repair, at global route (``5_1_grt``, global
route parasitics), every endpoint under 60 ps. The flow's own figure was
+18.5 ps:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst (ps)
     - Endpoints under 60 ps
     - Worst path
   * - reset
     - -1.9
     - 2,002
     - ``rst_n`` to ``g_port[0].u_credit.count[4]``
   * - route compute
     - +16.9
     - 72
     - ``u_agent.g_down[4].limit[2]`` to ``g_port[3].u_input.front_port[7]``
   * - allocation and credit loop
     - +18.5
     - 426
     - ``g_port[4].u_credit.free[1]`` to ``g_port[1].u_input.front_down[0]``
   * - agent response
     - +32.2
     - 2
     - ``g_port[1].u_input.front_down[1]`` to ``u_agent.response_valid``
   * - macro read, ports, scan
     - none under 60
     - 0
     -

Causes
------

The reset path leaves the pin 550 ps after the mean clock arrival and crosses
a tree that synthesis and repair built from 404 buffers and inverters, then
the shared reset gates of a register group and, at registers clocked late, a
hold buffer::

    rst_n (in)                                  958.9
    input2374/Y (BUFx6f_ASAP7_75t_SL)           985.2
    rebuffer5365 .. rebuffer9570 (4 inverters) 1054.9
    remap9819/Y (AND2x2_ASAP7_75t_SL)          1088.1
    _64613_/Y (AND2x4_ASAP7_75t_L, fanout 30)  1176.7
    _65121_/Y (AO331x1_ASAP7_75t_L)            1236.7
    hold16106/Y (BUFx4_ASAP7_75t_R)            1278.4
    slack (VIOLATED)                             -1.9

The route compute path runs from a route table register through a 12-bit
limit compare that synthesis mapped as a serial chain of seven gates, about
310 ps, then the rule order, an encoded port decoded again, and the bypass
into the front registers::

    u_agent.g_down[4].limit[2]/QN                488.2
    _46693_ .. _46704_ (AO22, OA331, AO332 x2, OA332 x2, AO32)  919.3
    _46777_/Y (AO21x2, fanout 4)                1073.9
    _55388_/Y (AND4x1, fanout 7, 114 ps slew)   1174.1
    g_port[3].u_input.front_port[7]/D           1261.3
    slack (MET)                                   16.9

The loop itself met with 18.5 ps, because repair works only to zero slack
without a reserve.

Fixes chosen
------------

- Reset: a scripted tree from the south pin, planned like a clock trunk
  (``flow/grade_1ghz/reset_tree.tcl``).
- Loop: a placement reserve of 60 ps on the registers that a grant loads
  (``flow/grade_1ghz/loop_reserve.sdc``), aiming at 40 ps of routed slack.
- Route compute: the compares written in parallel and flat in the RTL, since
  its path ends at the front registers, which the reserve covers.
- Agent response, macro read and ports: no change, since none came within
  30 ps of the bar after repair.

Nothing was routed in this run, and hold and the shift mode were not timed.
