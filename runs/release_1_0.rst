Release 1.0
===========

Release bars on the run of record
---------------------------------

``signoff run --release`` ran on both levels of the run of record (the
build folder of ``runs/signoff_of_record.rst``, commit ``eb70ab8``),
with the configurations of commit ``ffd3008``, which are those of
``eb70ab8``.
The lane ran from 15:54 to 16:28 UTC on 2026-12-20 with four threads,
and the top from 15:59 to 16:45 with seven, side by side with the
hand-off views of ``runs/handoff_views.rst``.
Each run had its own output folder.

.. code-block:: text

   SIGNOFF PASS vfma_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vfma_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports mark the run as a release run and list no check as not run.
``signoff/pending`` is empty, so no bar was open.
The figures equal those of the run of record, and the ``record`` check
passed 20 of 20 items on the lane and 21 of 21 on the top.
The project lists no fault of its own and no committed view, so
``faults`` and ``rebuilt`` had nothing to judge.

The runs read these layouts (first 12 digits of each file's SHA-256, as
the reports give them):

==================  ================  ================
File                vfma_lane         vfma_cluster
==================  ================  ================
final DEF           ``8e11d78e1bbd``  ``16229fdf94d8``
synthesis netlist   ``44411e9f7fa9``  ``b6c0f539d0d4``
==================  ================  ================

The lane's DEF is the same file that the first whole run at commit
``093a5ee`` built, since every layout stage pins its thread count.
The GDS files differ from run to run, because the merge writes the time
into them.

Clean run of the release commit
-------------------------------

``make -j2 handoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of
commit ``c84a215`` into an empty build folder, from 16:51 to 18:04 UTC
on 2026-12-20 (72 minutes, eight threads for every layout stage and
sign-off run).
It synthesized and laid out both levels (the lane's final database at
16:57, the top's at 16:59), ran the sign-off command with its release
bars on the lane (done at 17:16) and on the top (17:57), then the
project's own checks and proofs, and wrote the hand-off folder.

.. code-block:: text

   SIGNOFF PASS vfma_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vfma_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS reset_xprop: no control output is unknown in the 50 core and 50 control cycles after reset
   PASS gating_share: 99.81% of 26955 flops are behind a clock gate (at least 90%)
   PASS vt_mix: 27.44% of 306569 standard cells are SLVT (at most 32%)
   PASS scan_shift: 64 bits passed each of 5 chains
   PASS power_ratios: idle 5.77% and partial load 26.04% of full load (146.2610 mW) at SS
   PASS power_ratios: idle 1.55% and partial load 22.77% of full load (167.2110 mW) at TT
   PASS flat_timing: setup at SS and hold at SS and FF are met flat in both modes
   PASS view_budgets: the view gives every port group's slack within 2 ps of the layout's

The queue proof passed at both depths, the two mutant proofs passed, and
the changed patch of each of the three proofs failed as it must.
Both final DEFs and both synthesis netlists have the checksums of the
run of record above, so the run rebuilt the same layouts.
Every figure of the README's table of that time was compared with this
run's reports and own checks (the sign-off ``slack`` and ``ir`` items,
the figures of both ``report.json`` files, and the own checks' lines
above), and each one matched.
The table of release 1.0 in ``doc/release_notes.rst`` holds those rows,
and adds the top's mutant and coverage figures at ``QUEUE_DEPTH`` 2,
which came later (``runs/depth2_bench.rst``).
The rows that CI gives (utilization, outline and pins, the free M6 band
and the channels) were compared after ``make check-floorplan`` on this
run's build, which passed with the same figures (53.5%, 107.082 x
72.360 um, 6.102 um).
Of the 27 files in ``build/handoff/`` besides the checksums, all but the
two GDS files equal those of ``runs/handoff_views.rst`` byte for byte,
the power reports included.
The GDS files differ only in their time stamps, and the checksum file in
their two lines.

Release 1.0 is commit ``c84a215``.
Releases are named by their commit, since the repository carries only
its main branch and no tag.
