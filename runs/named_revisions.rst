Named revisions rebuilt from a clone without tags
=================================================

The tags ``charoite-base`` and ``v1.0`` of release 1.0 were made in a working copy and never travelled with the
branch. A clone of main holds no tags, so ``make base-build``, ``make base-signoff`` and ``make handoff`` stopped
with ``no revision charoite-base``, because each resolved the base by its tag.

Since commit 4258cbb the named revisions stand in ``revisions.txt`` with their full commits, and make takes a
revision's commit from there. A named revision is checked out as a worktree in ``build/revisions/NAME/`` and built
by its own make (``make revision-build REVISION_NAME=NAME``, with ``base-build`` and ``base-signoff`` for the base).
A worktree already at the listed commit is reused without any change to it. The checkout's own set is named by the
list when the checkout is a listed commit, and by its short hash otherwise, and ``make tags`` writes the list's
annotated tags. ``check-revisions`` in CI holds every listed commit to the history of HEAD.

Base sign-off from a clone
--------------------------

A clone of main (``git clone``) at commit 60b4371 held no tags: ``git tag`` printed nothing and ``git rev-parse
charoite-base`` failed. With its build folder linked to an empty folder, ``make base-signoff``
checked out 2378213 in ``build/revisions/charoite-base/``, ran every stage from synthesis to GDS and the views, and
signed the build off there with ``signoff run signoff/charoite.toml -j 8``. The run took 1,724 s of wall time
(``/usr/bin/time -v``, 02:50:31 to 03:19:14 UTC), of which the build took 295 s and the sign-off 1,421 s::

    charoite-base: checked out 2378213ef04e804c406f061966be558690e8d768 in build/revisions/charoite-base
    figures: bench_cluster_cycles=720 synth_cells=48971 die_area_um2=26750 core_area_um2=26034 cell_area_um2=9383.7
    wire_length_um=6.1169e+05 power_mw=75.559 period_ns=1.25 setup_slack_ns=0.026597 hold_slack_ns=0.006386
    timed_endpoints=55150 exceptions=14 excepted_endpoints=202 max_delays_ns=16.25
    SIGNOFF PASS charoite: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Lines from the report::

    setup/func/SS 0.026597 ns (at least 0), u_merge.g_entry[10].neighbour_q[5]$_DFF_P_/QN to
      u_merge.node_a_q[1][3]$_DFF_P_/D
    drop/VDD 0.91043 % (at most 2), 6.37 mV at _083592_ (2.349, 36.45)
    drop/VSS 0.73329 % (at most 2), 5.13 mV at u_matrix.g_bank[2].u_bank.u_ram (60.556, 68.928)
    mutants control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

.. list-table:: sign-off run 4 against the base rebuilt from its listed commit
   :header-rows: 1

   * - figure
     - run 4 at 65cfc8c
     - clone of 60b4371, base at 2378213
   * - setup, func SS (ps)
     - +26.6
     - +26.6
   * - hold, func FF (ps)
     - +6.4
     - +6.4
   * - setup, shift SS (ns)
     - +4.86
     - +4.86
   * - IR drop VDD, VSS
     - 0.91%, 0.73%
     - 0.91%, 0.73%
   * - power (mW)
     - 75.6
     - 75.6
   * - wire length (um)
     - 611,687
     - 611,687
   * - cell area (um2)
     - 9,383.7
     - 9,383.7
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 19 of 20
   * - lines and branches covered
     - 924 of 924, 417 of 417
     - 924 of 924, 417 of 417

Every figure of run 4 came back. The mutant draw left one control survivor, the ``fill_start`` condition of
``current_number`` in ``pair_fill``, which earlier draws also left (Verification, Mutants), and the check passed at
95% against its bar of 70%. The lock check had nothing to compare, as in the release, because the worktree has no
locked files beside it. The record check passed against the base's own ``runs/signoff.csv``.

Hand-off sets from a clone
--------------------------

``make handoff`` then ran in the same clone, with the layout tool's thread count set to four on the command line
(``LAYOUT``), in 392 s of wall time (03:26:40 to 03:33:12 UTC). It built the checkout's layout and views, reused the base's worktree, and wrote both sets::

    charoite-base: reusing build/revisions/charoite-base at 2378213ef04e804c406f061966be558690e8d768
    handoff 60b4371: 11 files in build/handoff/60b4371, verdict: not signed off in this build
    FAIL handoff 60b4371: not signed off in this build
    handoff charoite-base: 11 files in build/handoff/charoite-base, verdict: SIGNOFF PASS charoite

Make then failed, as it must, because the checkout's own build was not signed off in that clone. The set of 60b4371
is named by its short hash, since 60b4371 is not a listed commit. The base's ``signoff.txt`` opens with::

    revision charoite-base, commit 2378213ef04e804c406f061966be558690e8d768
    named revision: base, signed off by sign-off run 4 on 65cfc8c (runs/base_tag.rst)
    verdict: SIGNOFF PASS charoite

Against release 1.0's manifests, the base's LEF, Liberty, netlist, SPEF, both SDC files and ``README.txt`` have the
same first 16 digits of SHA-256, and so do the views and SDC files of 60b4371 against the set of ``v1.0``. Both GDS files have the
release's sizes and other digests. Each carries the time it was written in its library and structure headers
(2026-12-23 02:55:25 for the base), and the rest of the file was not compared, because the release's GDS files
are not kept.

Revision list check
-------------------

``make check-revisions check-revisions-bad`` passed in the working copy and in the clone. The bad list in
``tests/cases/revisions_bad/`` names the base as listed, a hash that no repository holds and a parentless commit
that the target writes into the object store first, and the check fails on both of the last two::

    ok charoite-base 2378213ef04e804c406f061966be558690e8d768
    miss missing: commit 0000000000000000000000000000000000000009 is not in this repository
    miss outside: commit 8294ffddf4138842030bd8b57c4503ebc26f990d is not in the history of HEAD
    FAIL revisions tests/cases/revisions_bad/revisions.txt: 2 of 3 named revisions outside the history of HEAD

In a shallow clone (``--depth 1``) the check fails with ``the clone is shallow, so its history can't show the
listed commits``.

Not checked
-----------

- ``make tags`` ran only in a scratch clone of main, where it made both tags, kept them on a second run and failed
  on a ``v1.0`` moved to 2378213. No tag was made in the working copy.
- ``make revision-build REVISION_NAME=v1.0`` was not run. The reuse of a worktree at its listed commit was seen only
  for ``charoite-base``, in the clone above, and the refusal of a worktree at another commit or with local changes
  only in a scratch clone.
- ``make handoff`` ran the checkout's layout stages with four threads instead of the eight that the make include
  sets, so its layout was not compared with run 5. Its views equal those of release 1.0 by digest.
- ``.ci/run`` was not run. The new checks ran on their own and not inside ``make ci``.
