First synthesis
===============

The first synthesis of the full RTL (NUM_VC = 6, the RTL of commit 6cb0901
with the config agent) was run with ``make synth`` at the slow corner, with
registers kept as written and DFFHQx4 barred so that every flop maps to a
scan-ready DFFHQN.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan's estimate
     - Measured
   * - cells, macros included
     - about 34,500 (4,500 flops and 30,000 other cells)
     - 38,530
   * - registers
     - 4,500
     - 7,582
   * - clock gates
     - not counted
     - 44
   * - cell area, macros included
     - about 7,050 um2
     - 7,314 um2
   * - placed instances, taps, spares and buffers included
     - about 48,000
     - 51,881

The register count is higher than planned because route results and head,
tail and poison flags are kept for every buffer entry in flops (the allocator
must see them before the macro is read), and because the config agent holds
nine 32-bit counters. The placed count is within 8% of the planned size of
about 48,000 cells, so the planned size in the documents stands and NUM_VC
stays at 6 (design review R5).

Cell mix by threshold voltage (synthesis netlist, 38,506 standard cells):

======  ======  =====
Vt      cells   share
======  ======  =====
RVT     34,271  89.0%
LVT      3,222   8.4%
SLVT     1,013   2.6%
======  ======  =====

The largest families are INV (8,203), DFFHQN (7,582), AO32 (5,760), AO332
(2,100) and AND2 (1,616). Synthesis reported its own layout estimate as
meeting 1.111 ns with 2 ps to spare. Its report with ideal clocks and fan-out
wire loads before repair shows a worst slack of -142 ps, on the allocation
loop from the input units' front-state registers through both round-robin
stages to the next-state registers, which placement then took to +14 ps.
