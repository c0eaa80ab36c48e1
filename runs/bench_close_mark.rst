Close mark in stepping B
========================

The release run left three lines of ``input_unit.sv`` unreached in stepping B
(run ``release_run_b``, coverage 99.4%)::

    lines     99.414 % (at least 90), 509 of 512 covered; not .../stepping_b/rtl/input_unit.sv:510, ...:511, ...:512
    branches  99.39 % (at least 90), 163 of 164 covered; not .../stepping_b/rtl/input_unit.sv:510 (if)

The branch sets the tail and mark of the newest stored flit of a packet that
a partner reset closes while flits of it are still in the buffer. The twelve
runs were repeated on copies of both steppings with a message on that branch.
Only the partner 6 reset of ``all_vcs`` reaches it, and only in stepping A.
There the packets of input 6 VC 0 and VC 1 both drew port 4 and output VC 1.
VC 1's head left at cycle 5774, so VC 0's head waited with three stored flits
when the partner entered reset at 5796, and ``close_mark`` was set at 5798.
In stepping B the same reset came at 5788 with ``present`` all zeros and
``in_progress`` all ones, so every VC had sent its stored flits and all six
closes added a tail flit instead. The targets differ because the testbench
draws them and the noise on idle inputs from one random sequence, and the
stepping B priority changes the grant order from the first loaded phase on
(the full-buffer phase drains at cycle 2095 in stepping A and 2111 in
stepping B). The RTL was not at fault: with the same targets stepping B
reaches the branch.

Fix
---

The partner 6 reset now aims input 6 VC 2 at the down port drawn for VC 3.
Both are slow packets (a flit every 9 and 11 cycles), so the head that comes
second waits for the output VC and still holds its flits at the reset. The
branch is reached at cycle 5801 in stepping A and 5793 in stepping B, and all
six packets are closed in each.

Run ``bench_close_mark`` is ``signoff run CONFIG -j 4 --only
lock,design,bench,coverage,mutants`` for each stepping on the changed
testbench, and ``--only gatesim`` on the routed netlists of the release
build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stepping A before
     - Stepping A after
     - Stepping B before
     - Stepping B after
   * - Bench runs
     - 15 of 15
     - 15 of 15
     - 15 of 15
     - 15 of 15
   * - Lines
     - 510 of 510
     - 510 of 510
     - 509 of 512
     - 512 of 512
   * - Branches
     - 164 of 164
     - 164 of 164
     - 163 of 164
     - 164 of 164
   * - Mutants, all
     - 28 of 30
     - 28 of 30
     - 28 of 30
     - 28 of 30
   * - Mutants, control
     - 18 of 20
     - 18 of 20
     - 19 of 20
     - 19 of 20
   * - Gate-level runs
     - 24 of 24
     - 24 of 24
     - 24 of 24
     - 24 of 24

The survivors are the same (17, 23, 93 and 101 in stepping A, and 17, 23
and 101 in stepping B). The change came after release 1.0 (commit ``0347df1``), so the
release's figures are the ones before it.

Whole runs on the changed testbench (commit ``f68f6cb``) and the build of the
release run followed, one after the other with 8 threads. ``signoff run
--release`` on stepping A (run ``close_mark_release_a``, 66 minutes) ended
with ``SIGNOFF PASS switch_tile: 29 passed``, the record included. The whole
stepping B run (run ``close_mark_signoff_b``, 36 minutes) ended with
``SIGNOFF OPEN switch_tile-b (not signed off): 29 passed; open: frozen``, the
listed ``tool:`` row alone. Both gave the coverage and mutant counts above,
and every other figure equals the release run's.
