First whole sign-off run of the lane
====================================

The sign-off command ran every check on the routed lane of run E of
``loop_closure`` (RTL commit ``7bd6cc7``), with the pending list of that
time.
It gave SIGNOFF FAIL with 24 checks passed and three failed: the static
drop, the record, and the slack check, whose only failure was a pending
row that no longer covered a miss.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 192 s
   PASS  crossings    2 of 2 items passed, 348 s
   PASS  electrical   13 of 13 items passed, 421 s
   FAIL  slack        30 of 31 items passed, 423 s
           fail pending/setup/*: nothing fails under the pending row vfma_lane:slack:setup/*: remove the row
   PASS  routing      6 of 6 items passed, 570 s
   PASS  bench        14 of 14 items passed, 847 s
   PASS  coverage     3 of 3 items passed, 924 s
   PASS  equiv        5 of 5 items passed, 933 s
   PASS  clocks       10 of 10 items passed, 1119 s
   PASS  gatesim      22 of 22 items passed, 1200 s
   PASS  power        3 of 3 items passed, 1203 s
   FAIL  ir           0 of 2 items passed, 1270 s
           fail drop/VDD: 1.6969 % (at most 1), 11.9 mV at _54627_ (21.546, 38.61)
           fail drop/VSS: 1.699 % (at most 1), 11.9 mV at clkbuf_leaf_1__02402_ (21.438, 38.34)
   PASS  drc          3 of 3 items passed, 1286 s
   PASS  mutants      2 of 2 items passed, 1357 s
   ERROR record       0 of 1 items passed, 0 s
   figures: synth_cells=29009 die_area_um2=7278.3 core_area_um2=6907.4 cell_area_um2=4228.8
            power_mw=16.765 setup_slack_ns=0.013668 hold_slack_ns=0.009879 timed_endpoints=9348

Setup meets with 13.7 ps and hold with 9.9 ps at sign-off, in both
modes at SS and FF, and placement, grid, structure, LVS, DRC, crossings,
electrical, clocks, gate-level simulation, coverage and mutants pass.
The pending row of the lane's setup miss is removed.

What failed
-----------

The static drop is 1.70% on both rails against the lane's share of
1.0%.
Its worst point lies near the lane's west edge, 38 um up, inside the
free band over the middle third (23.4 to 46.8 um), where no M6 strap
runs, so the cells there hang on the M5 straps and the rails alone.
Denser M5 straps across the band are the fix that follows; the top's
own share of the drop has not been measured yet.
The record check wants ``runs/signoff.csv``, which only a run with
``--record`` writes; none has been made.
