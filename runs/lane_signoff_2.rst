Second whole sign-off run of the lane
=====================================

The sign-off command ran every check on the lane of RTL commit
``51ccd12`` (the dot correction table of review case DR-27), laid out
with the grid of commit ``f17d5a5`` and the ECO stage of ``304be7e``,
with ``--record``.
It gave SIGNOFF PASS, and its figures are the lane's rows of
``runs/signoff.csv``.

.. code-block:: text

   PASS  equiv        5 of 5 items passed, 160 s
   PASS  lvs          7 of 7 items passed, 186 s
   PASS  slack        30 of 30 items passed, 328 s
   PASS  coverage     3 of 3 items passed, 760 s
   PASS  bench        15 of 15 items passed, 882 s
   PASS  gatesim      24 of 24 items passed, 1070 s
   PASS  ir           2 of 2 items passed, 1087 s
   PASS  drc          3 of 3 items passed, 1095 s
   PASS  clocks       10 of 10 items passed, 1110 s
   PASS  mutants      2 of 2 items passed, 1152 s
   figures: synth_cells=30783 die_area_um2=7748.5 core_area_um2=7365.5 cell_area_um2=4463.6
            power_mw=17.669 setup_slack_ns=0.012072 hold_slack_ns=0.009886 timed_endpoints=10042
   SIGNOFF PASS vfma_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
            goals, faults, record

What changed since the first run
--------------------------------

The dot correction table added 1,774 cells to synthesis, and the routed
lane first missed setup by 3.8 ps with 32.7% SLVT cells.
The ECO stage now runs between routing and the final stage: it sizes on
the failing paths and then swaps each SLVT cell whose worst path keeps a
tenth of the period back to LVT.
Its early-launch move, which had taken a run of this lane from -3.8 ps
to -20.1 ps because the moved registers slowed their leaf for the
registers left on it, now leaves a leaf alone when another of its
registers launches a failing path.
The new grid took the drop from 1.70% to 0.50% (run record
``lane_and_top_drop``).

===============================  ====================  =======================
Figure                           ``lane_signoff_1``    this run
===============================  ====================  =======================
setup at sign-off                +13.7 ps              +12.1 ps
hold at sign-off                 +9.9 ps               +9.9 ps
static drop, VDD / VSS           1.70% / 1.70%         0.50% / 0.49%
synthesized cells                29,009                30,783
die                              104.1 x 70.2 um       107.1 x 72.4 um
SLVT share of logic cells        29.9%                 31.5% (after the ECO)
mutants caught, all / control    passed                28 of 30 / 20 of 20
line and branch coverage         passed                99.1% / 99.2%
power at TT                      16.77 mW              17.67 mW
===============================  ====================  =======================

The two surviving mutants are the stage-7 gate's enable stuck at 1,
which changes only power, and a far-path overflow set-up pick that
tb/README.rst argues cannot show at the pins.
The drop check feeds the lane over its M6 pins, so the top's share is
judged in the top's own run.
