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
