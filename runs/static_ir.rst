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
#. ``flow/pdn.tcl`` makes the M9 straps 10 um wide, still 50 um apart for each
   rail and 25 um from the other rail, and the M8 straps twice as dense
   (10.8 um pitch).
#. ``scripts/bump_sources.py`` feeds each bump over a 10 um by 12 um pad on its
   strap, at points 2 um apart (35 points a bump), in place of one point.

Result
------

``signoff run --only grid,power,ir`` on the layout of run ``ir_bump_pads``
(``-D work=build/flow_pdn``), which was built with ``THREADS=6`` in place of
the default 8, so a default build can place cells slightly differently:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 59 s
   PASS  power        3 of 3 items passed, 425 s
   figures: power_mw=50.861
   VDD: Worstcase IR drop: 7.82e-03 V, Percentage drop: 1.12 %
   VSS: Worstcase IR drop: 1.12e-02 V, Percentage drop: 1.60 %

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_full``
     - ``ir_bump_pads``
   * - Total power
     - 167 mW
     - 50.9 mW (macros 33.0 mW)
   * - Drop on VDD
     - 21.3%
     - 1.12%
   * - Drop on VSS
     - 27.7%
     - 1.60%
   * - Setup WNS at the flow's final report
     - +28.0 ps
     - +28.6 ps

The power and the drop are estimates, because the macro has a typical-only
view and its power is the specification's figure. The new grid has not yet
had a whole sign-off run. Run ``signoff_pdn`` holds it to the placement,
macro, routing, DRC, LVS and timing checks.
