Review cases in the testbench
=============================

The review of the stepping C specification named cases that the testbench did
not yet make (Switch tile design review, R23 to R28). They were added to the
runs ``mgmt``, ``link_reset`` and ``all_vcs`` and checked with ``signoff run
CONFIG -j 2 --only design,bench,coverage,mutants`` for each stepping, the
stepping A run with ``lock`` as well (run ``review_cases``). Each case was
first seen to fail on a bad input: the wrong stepping's RTL, a copy of the
model with one rule changed, or the partner's code moved by one cycle.

One case failed on the design in every stepping. The first wording of the
agent's discard window, taken from the review, said that a response granted
in the first cycle in which the tile sees the link-reset code is still sent.
The tile never grants a response in that cycle, so it discards it::

    ERROR cycle 6264: response granted in cycle 6244, the first in which the tile sees partner 5's code, was not sent
    ERROR cycle 6294: DROP_COUNT rose by 1 after a response sent as the code is seen, expected 0

A sweep of the code's start around the grant cycle g showed the rule of the
released design:

.. list-table::
   :header-rows: 1

   * - Code on ``credit_in_5`` from
     - Tile first sees it
     - Response
   * - g + 1
     - g + 2
     - sent in g + 3
   * - g
     - g + 1
     - sent in g + 3
   * - g - 1
     - g
     - discarded and counted
   * - g - 2
     - g - 1
     - discarded and counted

The specification was corrected to this rule, which every released stepping
shares, and the case now checks the starts g, g - 1 and g - 2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stepping A
     - Stepping B
     - Stepping C
   * - Bench runs
     - 15 of 15
     - 15 of 15
     - 15 of 15
   * - Lines, branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - Mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 18 of 20
   * - Survivors
     - 17, 23, 93, 101
     - 17, 23, 101 (93 set aside)
     - 17, 23, 93, 101

The runs took 12 minutes each with 2 threads, beside the release run. Only
seed 1 was run. The release run's gate-level check ran on the testbench
before these cases, so ``signoff run CONFIG -j 4 --only gatesim`` ran them on
the synthesized and routed netlists of each stepping, which are the release
run's byte for byte (run ``gatesim_review``). All 24 items passed in each
stepping.
