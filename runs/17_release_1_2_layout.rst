Run 17: release 1.2's layout from its release commit
====================================================

A fresh clone of main at commit fcae346, the first commit at which releases 1.0
to 1.2 build from their release commits, ran ``make layout-1.2`` with an empty
build folder, on 2026-12-24 beside a layout run of the speed grade 8533 and a
CI run. ``scripts/release`` wrote the tree of commit 73fe672 into
``build/release_1.2/source`` and ran that commit's own ``make eco12-gds``
there, which rebuilds release 1.0, holds its DEF to 1.0's reference, applies
the 1.1 ECO and holds its DEF to 1.1's reference before it makes the 1.2 ECO.
The script then compared the 1.2 final DEF with the release's SHA-256 in
``signoff/releases.txt``. The run ended with exit status 0 in 2,589 s.

.. code-block:: text

   base: build/flow/6_final.def and 6 tool versions equal the reference
   base: build/eco/6_final.def and 6 tool versions equal the reference
   release 1.2: layout reproduced, build/eco_1_2/6_final.def has the
   release's SHA-256 64c36e18fed523066881e83f6cb4a898ca701d1f8e85d6a27ae88c732b4801c2

.. list-table:: Stage times
   :header-rows: 1

   * - Stage
     - Time
   * - 1.0: synthesis to fill
     - 252 s
   * - 1.0: sign-off extraction for its timing ECO
     - 1,320 s
   * - 1.0: timing ECO, routed reports, GDS
     - 251 s
   * - 1.1 ECO: synthesis to GDS
     - 305 s
   * - 1.2 ECO: synthesis to GDS
     - 366 s

So releases 1.0, 1.1 and 1.2 rebuild as released from main's targets, and the
layouts are those of runs 10, 14 and 16. The run made the layouts only. It
did not run the views, the project's checks or the sign-off of 1.2, which
``make signoff-1.2`` adds, since run 16 recorded them on the same layout.

A shallow clone (``git clone --depth 1``) was also tried: ``scripts/release
1.2 source`` stopped with exit status 1 and said that commit 73fe672 is not in
the clone's history and that the releases need a clone with its whole history.
