Static IR drop
==============

Run ``signoff_full`` read 21.3% of drop on VDD and 27.7% on VSS against the
3% limit. Two causes were found in its reports.

Cause
-----

The macros drew 149 of the 167 mW. The kit's Liberty view of
``fakeregfile_32x46`` charges 1.345 pJ on each edge of both macro clocks,
which gives 4.85 mW of internal power a macro at 900 MHz, and the limits add
the specification's 1.2 mW a macro on top. The view's tables are placeholders
of the kit's fake macro, and the specification takes 1.2 mW a macro.

The rest was the grid above M7. Each rail had two M9 straps, 1.6 um wide,
each fed at one point for each assumed bump. With M9 at about 0.4 ohm a
square, 72 mA into one point of a 1.6 um strap drops about 18 mV in every
micrometre, and the whole grid sagged by 80 to 120 mV on average.

Fix
---

#. ``scripts/macro_liberty.py`` writes a run-time copy of the macro's view
   without its internal power groups (``make macro-views``), and the sign-off
   configuration names it for the macro. Pins, timing and leakage are the
   kit's, so each macro draws the specification's 1.2 mW plus 0.13 mW of
   leakage.
#. ``flow/pdn.tcl`` widens each M9 strap and makes the M8 straps twice as
   dense (10.8 um pitch). Each rail's straps stay 50 um apart and 25 um from
   the other rail's.
#. ``scripts/bump_sources.py`` feeds each bump over a 12 um long pad on the
   wires of its strap, at points 2 um apart, in place of one point.

A first try (run ``ir_bump_pads``) made each M9 strap one 10 um wire. The drop
fell to 1.12% and 1.60%, but the rule deck allows no M9 wire wider than 2 um:

.. code-block:: text

   fail rule/M9.W.5: 4 of 'Max. width of M9 : 2000nm' at (8.82, 87.48) in switch_tile, ...

Each strap is now 2 um wires under its bump. Three wires 1 um apart were
asked for, and the grid generator dropped the middle one for spacing, so two
wires 6 um apart (centre to centre) were built, and the script now asks for
those two (run ``ir_two_wires``, built by the script of three wires).

Result
------

``signoff run --only grid,macros,slack,routing,drc,power,ir`` on the layout of
run ``ir_two_wires`` (``-D work=build/flow_pdn2``, run ``signoff_pdn2``):

.. code-block:: text

   PASS  grid         7 of 7 items passed, 47 s
   PASS  macros       7 of 7 items passed, 61 s
   PASS  slack        36 of 36 items passed, 375 s
   PASS  routing      5 of 5 items passed, 618 s
   PASS  drc          3 of 3 items passed, 893 s
   PASS  power        3 of 3 items passed, 902 s
   PASS  ir           2 of 2 items passed, 1004 s
   figures: power_mw=50.868 setup_slack_ns=0.042263 hold_slack_ns=0.006841

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_full``
     - ``ir_bump_pads``
     - ``ir_two_wires``
   * - M9 strap
     - one 1.6 um wire
     - one 10 um wire
     - two 2 um wires
   * - Total power
     - 167 mW
     - 50.9 mW
     - 50.9 mW
   * - Drop on VDD
     - 21.3%
     - 1.12%
     - 1.46%
   * - Drop on VSS
     - 27.7%
     - 1.60%
     - 2.39%
   * - M9 width rule
     - met
     - broken
     - met
   * - Setup and hold slack, sign-off
     - +36.0 and +8.5 ps
     - +42.7 and +7.0 ps
     - +42.3 and +6.8 ps

The power and the drop are estimates, because the macro has a typical-only
view and its power is the specification's figure. VSS keeps 0.6% of margin.
The layouts of ``ir_bump_pads`` and ``ir_two_wires`` were built with 6 and 8
threads from the frozen RTL and have not had a whole sign-off run. LVS,
parasitics and electrical passed on ``ir_bump_pads`` (run ``signoff_pdn``).

Another bump alignment
----------------------

The tile's place on the chip's 50 um bump grid was then fixed in the
integration notes, because a copy at another offset sees other bumps. To see
how much the drop depends on it, the layout of the whole run ``signoff_main``
was analysed once more with every bump moved 25 um north
(``scripts/bump_sources.py --offset 25``), which leaves 6 VDD and 8 VSS bumps
on the straps instead of 8 and 6 (run ``ir_offset``, ``--only ir,power``).
An east-west offset was not analysed, because it takes the bumps off the M9
straps, which the alignment rule forbids.

.. list-table::
   :header-rows: 1

   * - Alignment
     - VDD bumps
     - VSS bumps
     - Drop on VDD
     - Drop on VSS
   * - as signed off
     - 8
     - 6
     - 1.73%
     - 2.40%
   * - 25 um north
     - 6
     - 8
     - 2.05%
     - 1.72%

Both are estimates at 50.9 mW, for the reasons above.
