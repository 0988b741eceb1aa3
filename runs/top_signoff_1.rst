Whole sign-off runs of the top
==============================

The sign-off command ran every check on the top of RTL commit
``51ccd12`` with the routed lane of ``lane_signoff_2``, with
``--record``.
The first run passed 28 checks and failed on DRC alone; the second, on
the layout with the grid fix below, gave SIGNOFF PASS, and its figures
are the top's rows of ``runs/signoff.csv``.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 88 s
   PASS  slack        45 of 45 items passed, 307 s
   PASS  crossings    10 of 10 items passed, 322 s
   PASS  bench        16 of 16 items passed, 506 s
   PASS  gatesim      24 of 24 items passed, 522 s
   PASS  lvs          7 of 7 items passed, 641 s
   PASS  ir           2 of 2 items passed, 791 s
   PASS  clocks       16 of 16 items passed, 1296 s
   PASS  mutants      2 of 2 items passed, 2521 s
   FAIL  drc          3 of 4 items passed, 2588 s
           fail rule/M6.W.2: 897 of 'Max. vertical width of M6 : 640nm' at (202.84, 81.38) in vfma_cluster,
           ... and 894 more; stock blocks have none
   PASS  levels       1 of 1 items passed, 0 s
   figures: synth_cells=16623 die_area_um2=87361 power_mw=200.71 setup_slack_ns=0.047556
            hold_slack_ns=0.00943 timed_endpoints=33732
   SIGNOFF FAIL vfma_cluster (not signed off): 28 passed; failed: drc

Cause and fix
-------------

Every marker was an M6 pad of 0.21 x 1.54 um in the spine, where the
stacked vias join the spine's M5 straps to the M8 mesh.
The grid generator filled the whole crossing of a 0.216 um M5 strap and
a 1.6 um M8 strap with cuts, so the M6 pad of each stack ran 1.54 um
across M6's direction, where the deck allows 0.64 um.
The stacks from M5 to M8 now take at most four rows of cuts, which
leaves M6 pads of at most 0.288 um.
The lane's own stacks end on its M6 pins and were clean in its run.

Figures of the first run
------------------------

===================================  ======================================
Figure                               First run
===================================  ======================================
setup at sign-off, SS                +47.6 ps
hold at sign-off                     +9.4 ps
static drop, VDD / VSS               0.88% / 0.74%, lanes at 17.67 mW each
power at TT                          200.7 mW, SRAMs and lanes included
synthesized cells of the top         16,623
mutants, all / control               passed; survivors listed below
line and branch coverage             passed
===================================  ======================================

The top's surviving mutants were the Booth digit of pattern 111 and the
extra SRAM reads, which tb/README.rst argues cannot show at the ports,
a node of the dot path's leading-zero tree in lane 3, and the reset
synchronizer's test bypass stuck off, which no run reached because none
drove ``test_mode``.

Second run
----------

.. code-block:: text

   PASS  slack        45 of 45 items passed, 323 s
   PASS  bench        16 of 16 items passed, 484 s
   PASS  lvs          7 of 7 items passed, 578 s
   PASS  ir           2 of 2 items passed, 978 s
   PASS  clocks       16 of 16 items passed, 1348 s
   PASS  mutants      2 of 2 items passed, 2517 s
   PASS  drc          3 of 3 items passed, 2614 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: synth_cells=16623 die_area_um2=87361 core_area_um2=14397 cell_area_um2=4272.2
            power_mw=200.53 setup_slack_ns=0.045298 hold_slack_ns=0.009679 timed_endpoints=33732
   SIGNOFF PASS vfma_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

===================================  ======================  ======================
Figure                               First run               Second run
===================================  ======================  ======================
setup at sign-off, SS                +47.6 ps                +45.3 ps
hold at sign-off                     +9.4 ps                 +9.7 ps
static drop, VDD / VSS               0.88% / 0.74%           0.88% / 0.75%
DRC                                  897 markers of M6.W.2   clean
power at TT                          200.7 mW                200.5 mW
===================================  ======================  ======================

The second run drew other mutants; its survivors were the Booth digit
of pattern 111, the extra SRAM reads (two draws), the dot path's
leading-zero node and the column stall copy that ignores the core
reset, each argued in tb/README.rst.
The bench gained its test-mode reset checks while this run was going,
so the function checks of both levels were run again on the final
bench (``--only design,bench,coverage,mutants,gatesim``), and passed.
