Released layouts after the grade's changes
==========================================

The grade's work left every build input of steppings A, B and C as in
release 1.1 (``make check-release-inputs``), but the make files gained the
grade's targets and variables, and ``make signoff`` now builds stepping A's
layout beside the grade's, on 7 threads where the release run used 8. Run
``release_layouts`` rebuilt the three released layouts from a clean clone of
commit a5095c7 with an empty ``build/``: ``make signoff`` as far as its two
layouts (stopped once stepping A's sign-off had started), then ``make
stepping-c-final``, which makes stepping B on the way. The routed DEF of each
was compared with that of run ``release_11``:

.. list-table::
   :header-rows: 1

   * - Layout
     - sha256 of ``6_final.def``, both runs
   * - stepping A (``base``)
     - 8f92112d22cb16c6..., equal
   * - stepping B
     - 32d22eb5a728dc43..., equal
   * - stepping C
     - e992127b5ac8e409..., equal
   * - 1 GHz grade, against run ``grade_1ghz_record``
     - 99502b06049022cb..., equal

Each layout is the same to the byte, and the thread count did not change it.
The merged GDS files differ, because the merge writes its date into them.
No sign-off ran on these layouts, so the record checks of steppings A, B and
C in a clean ``make signoff`` (R32) are still to be seen.
