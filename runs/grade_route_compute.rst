Route compute at 1.000 ns
=========================

The gap run (``gap_1ghz``) showed the route table compare mapped as a serial
chain of seven gates, about 310 ps, ending at the front registers with
+16.9 ps at global route. The first fix tried was in the RTL: a patch to
stepping C's ``route_compute.sv`` and ``input_unit.sv`` (commit 4630e8f,
``eco/grade_1ghz.patch``) that compared the destination with the eight bases
and limits in parallel, each as three nibble greater and equal terms joined in
a two-level tree and kept through synthesis, took the lowest range as a
one-hot, qualified the up-table entries beside the hash and gave the input
unit a one-hot port select in place of its decode. Every register stayed as
it was.

Checks of the patch
-------------------

- ``make grade-eq-stepping-c``: the grade's netlist against stepping C's RTL,
  exit 0 (equivalent, registers matched freely, ``scan_en`` held at 0).
- ``signoff run signoff/switch_tile_1ghz.toml --only lock,design,bench``:
  15 of 15 bench items, 5.11 flits per cycle, latency 5, one VC 0.625, two
  VCs 1.0.
- ``--only design,bench,coverage,mutants``: lines 100% (512), branches 100%
  (165), mutants 27 of 30 over all modules and 18 of 20 in control logic.
  The survivors were 3 (a bit of port 2's limit compare for range 7, which a
  routing run with a head to 0x7F0 to 0x7FF on port 2 would kill), 17, 24, 93
  and 101.

Timing
------

Synthesis at 1.000 ns, then placed and globally routed with the released
scripts, one run each:

.. list-table::
   :header-rows: 1

   * - Worst path
     - Stepping C's RTL
     - With the patch
   * - tables to ``front_port``, synthesis
     - +4.9 ps
     - +18.3 ps
   * - tables to ``front_*``, placed
     - +59.0 ps
     - +74.0 ps
   * - input register to ``front_*``, placed
     - +25.0 ps
     - +58.9 ps
   * - tables to ``front_port``, global route
     - +86.5 ps
     - +79.1 ps
   * - allocation and credit loop, global route
     - +72.3 ps
     - +54.5 ps
   * - cells after synthesis
     - 39,004
     - 40,540

The gain at placement was gone after the clock tree and global route, and the
loop, which the grade must keep 40 ps clear, lost 18 ps there. Routed with the
grade's reserves (run ``grade_1ghz`` at commit 4630e8f), the patched grade
gave 18.8 ps on the loop reserve and -2.8 ps on reset. That build also had
the clock gate enable drivers of trial g2, so it can't be set against trial
t4 (38.9 ps and +0.15 ps, no patch, no such drivers). Against g2 (the same
tree, no patch: -15.0 ps and -25.8 ps) it was better. The routed builds
therefore do not settle what the patch does to the loop, and the global
route figure is one run each.

The patch was taken out because the grade signs off without it: with the
loop reserve in placement, route compute's paths into the front registers
kept more than 60 ps in trials t3 and t4, because those registers are among
the ones the reserve covers, and t4's layout passed the grade's whole
sign-off. In the other trials route compute's paths moved with the rest of
the layout, from -2.1 ps (g2) to 43.3 ps (t6). The grade's RTL is stepping
C's patched RTL unchanged, and the patch stays in the history for a later
attempt.

The cause of the loss at global route was not isolated. The patch adds 1,536
cells and 768 kept nets in the input units, next to the credit counters, and
one run each can't separate that from the spread between layouts, which
reached 30 ps on the loop between trials t3 and t4.
