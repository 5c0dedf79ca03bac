Release 1.0
===========

Release 1.0 is commit f9a01cf, tagged ``v1.0`` (annotated). It holds the final revision with jet calibration, and
builds the base revision from the tag ``charoite-base`` (commit 2378213). Both tags were made in a working copy
(Tags, below). Each run below started from a clean clone with an empty build folder.

Sign-off
--------

``make signoff`` on a clean clone of f9a01cf ran every stage to GDS, the whole sign-off and the own checks in
2,064 s, and every own check passed (clock trees at SS, TT and FF, SLVT 5.9%, layers, the four-state reset
simulation, the shift through eight chains of 1,745 or 1,746 flops)::

    figures: bench_cluster_cycles=722 synth_cells=53126 die_area_um2=26750 core_area_um2=26034 cell_area_um2=10329
    wire_length_um=6.43e+05 power_mw=75.497 period_ns=1.25 setup_slack_ns=0.028175 hold_slack_ns=0.007712
    timed_endpoints=60580 exceptions=14 excepted_endpoints=198 max_delays_ns=16.25
    SIGNOFF PASS charoite: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make signoff`` on a clean clone of ``charoite-base`` did the same for the base in 1,898 s, and every own check
passed::

    figures: bench_cluster_cycles=720 synth_cells=48971 die_area_um2=26750 core_area_um2=26034 cell_area_um2=9383.7
    wire_length_um=6.1169e+05 power_mw=75.559 period_ns=1.25 setup_slack_ns=0.026597 hold_slack_ns=0.006386
    timed_endpoints=55150 exceptions=14 excepted_endpoints=202 max_delays_ns=16.25
    SIGNOFF PASS charoite: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both runs gave the figures of the recorded sign-off runs 5 and 4 exactly, and the record check passed against each
revision's ``runs/signoff.csv``. ``.ci/run`` passed from a clean clone of c3212ca, which differs from the release in
comments and documents only, with an empty home in 606 s.

Hand-off sets
-------------

In the release clone, ``make base-signoff`` built the base from its tag in a worktree under ``build/base/`` and
signed it off there in 1,752 s (``SIGNOFF PASS charoite: 28 passed``, with the lock check not applicable because the
worktree has no locked files beside it). ``make handoff`` then wrote both sets in 21 s, and ``make check-lef-pins``
passed on the release's views (1,523 pins and 1,616 shapes, 0 differences).

.. list-table:: build/handoff/v1.0/MANIFEST
   :header-rows: 1

   * - file
     - bytes
     - SHA-256, first 16 digits
   * - ``charoite.gds``
     - 138,736,446
     - 5ca657f8be6064c6
   * - ``charoite.lef``
     - 240,093
     - d6af5d5e1dd7e7ee
   * - ``charoite_SS.lib``
     - 4,013,579
     - 83dab7e741cb58f0
   * - ``charoite_TT.lib``
     - 4,189,755
     - ac50b305d814428f
   * - ``charoite_FF.lib``
     - 4,143,332
     - 2c62e1d9ab9f730a
   * - ``charoite.v``
     - 8,637,197
     - f23228a99384d81c
   * - ``charoite.spef``
     - 105,249,652
     - 922d306d25ed1986
   * - ``charoite.func.sdc``
     - 747,334
     - d2490a2110c936cd
   * - ``charoite.shift.sdc``
     - 748,294
     - 7e43603a9a670354
   * - ``signoff.txt``
     - 867
     - fa149dfef5b058b8
   * - ``README.txt``
     - 1,174
     - 793c79059d19c160

.. list-table:: build/handoff/charoite-base/MANIFEST
   :header-rows: 1

   * - file
     - bytes
     - SHA-256, first 16 digits
   * - ``charoite.gds``
     - 132,963,114
     - cc20c2d08c11d932
   * - ``charoite.lef``
     - 240,093
     - d6af5d5e1dd7e7ee
   * - ``charoite_SS.lib``
     - 3,963,329
     - 840cbcc5bd4feafb
   * - ``charoite_TT.lib``
     - 4,107,011
     - 70b3302424e184e3
   * - ``charoite_FF.lib``
     - 4,207,745
     - 2f3b0645e711acc0
   * - ``charoite.v``
     - 7,873,018
     - 475c58d976d8d46c
   * - ``charoite.spef``
     - 98,442,248
     - 69d0eb275e66d1ed
   * - ``charoite.func.sdc``
     - 690,266
     - 509ebea714d43bec
   * - ``charoite.shift.sdc``
     - 691,226
     - 244b22280f6456f8
   * - ``signoff.txt``
     - 876
     - 1ba8fa07619a7c0f
   * - ``README.txt``
     - 1,183
     - 1750a31927c63d84

The two abstracts are the same file, since the final revision keeps the base's pins and obstructions.

Tags
----

The tags ``v1.0`` and ``charoite-base`` were made in the working copy in which the release was prepared, and they
were never part of the branch. The clean clones of the sign-off and hand-off runs above were cloned from that
working copy with its tags, and depended on them. The base's ``make signoff`` ran on a checkout of the tag
``charoite-base``, ``make base-signoff`` in the release clone found the base by that tag, and the final revision's
set is named ``v1.0`` because ``git describe --tags`` gave that name in the release clone. The run of ``.ci/run``
uses no tag.

A clone of main has no tags, so these steps can't be repeated from it as written. From commit 4258cbb on, make
takes each revision's commit from the list ``revisions.txt`` (``charoite-base`` at 2378213, ``v1.0`` at f9a01cf), and
runs/named_revisions.rst records the base built and signed off from a clone of main without tags.

Not checked
-----------

- ``make check-liberty`` fails on both revisions' models (runs/handoff_views.rst), and stands in ``signoff/pending``.
  It was not run again in the release clone.
- The bad inputs of the own checks (``make own-checks-bad``) were not run in the release clone. Each was seen to fail
  when its check was written.
- One SPEF serves every corner, because the kit's extraction rules hold one model.
- Memory timing, power and IR drop rest on typical-only views and the specification's memory powers, and are
  estimates. The DRC deck ran on a draw of 56 of the die's 280 windows, and markers in rules that stock blocks also
  break were not judged. Sign-off's comparison of the routed netlist with the RTL rests on random simulation for 216
  of its 44,142 compare points in the final revision.
- The sets' ``signoff.txt`` of release 1.0 prints figures to four digits, so the die reads 199.7 by 133.9 um there.
  The commit after the release prints six digits, and the manifests and the sign-off reports are not affected.
