Hand-off views of the run of record
===================================

``make THREADS=4 handoff-views`` ran on a copy of the run of record's
build folder (commit ``eb70ab8``, ``runs/signoff_of_record.rst``) with
the scripts of commit ``ffd3008``, whose layout scripts and constraints
are those of ``eb70ab8``.
It ran from 15:54 to 16:03 UTC on 2026-12-20 and ran no layout stage
again.
It wrote the top's abstract and its Liberty and SPEF at SS, TT and FF,
one corner a session, took the lane's views of the run of record as they
were, ran the view and power checks, and copied the 27 files that
``doc/integration.rst`` lists into ``build/handoff/`` with their
checksums.

Views against the layout
------------------------

``make check-view-budgets`` timed each of the top's views as one cell
and compared every port group's slack with the layout's.
All three corners passed within 2 ps.
The lines below are the layout's figures from ``ports.txt`` (setup and
hold with the reconvergence credit, then without it), in ps.

==================  ===================  ===================  ===================
Port group          SS                   TT                   FF
==================  ===================  ===================  ===================
mean arrival        401.2                302.5                247.3
operand             106.5 / +4.1         231.3 / -1.3         297.9 / -4.1
result              184.6 / +75.9,       327.9 / +50.4,       404.4 / +36.0,
                    171.2 / +59.4        309.7 / +39.8        385.9 / +27.0
control request     4753.3 / +22.7       4822.5 / +10.8       4857.6 / +2.3
control response    4751.2 / +124.2,     4823.5 / +82.0,      4864.1 / +57.9,
                    4740.4 / +109.8      4815.8 / +71.9       4858.2 / +50.1
==================  ===================  ===================  ===================

.. code-block:: text

   corner FF
   FIGURE operand_hold_slack_ps -4.1 -4.1 -4.1
   FIGURE control_request_hold_slack_ps 2.3 2.3 2.3
   PASS view_budgets: the view gives every port group's slack within 2 ps of the layout's

The views take the constraints without ``set_driving_cell``, so the
operand inputs see an ideal edge.
They miss hold by 1.3 ps at TT and 4.1 ps at FF that way, where the
sign-off run, with the constraints' ``BUFx4_ASAP7_75t_L`` driver, met
hold at the top by +3.9 ps.
This stays a listed weakness of the hand-off.
The earlier trial on the databases of commit ``8847260`` had given
-0.7 ps at FF.

Power reports
-------------

The activity came from the run of record's three bench runs on the final
netlists, with these windows (the load windows that the runs print):

=========  ====================  ==============================
Load       Bench run             Window
=========  ====================  ==============================
idle       ``+test=idle``        53.872 to 1,125.100 ns
partial    ``+test=partial``     64.892 to 1,126.172 ns
full       ``+test=workload``    64.892 to 2,198.172 ns
=========  ====================  ==============================

Lines of ``power_SS.txt`` (SS, 0.63 V, 100 C), in mW:

.. code-block:: text

   idle: build/checks/activity/idle.vcd, from 53.872 to 1125.100 ns (1071.228 ns)
   part            clock  registers  combinational      SRAMs    leakage      total
   lanes           0.168      0.008          0.000      0.000      6.881      7.057
   spine           0.784      0.329          0.000      1.031      0.263      2.408
   cluster         0.952      0.337          0.000      1.031      7.144      9.465
   partial: build/checks/activity/partial.vcd, from 64.892 to 1126.172 ns (1061.280 ns)
   lanes           3.472      7.030         12.872      0.000      6.901     30.275
   spine           1.274      2.549          3.732      4.818      0.256     12.630
   cluster         4.746      9.579         16.604      4.818      7.157     42.904
   full: build/checks/activity/workload.vcd, from 64.892 to 2198.172 ns (2133.280 ns)
   lanes          13.389     30.455         79.600      0.000      6.236    129.680
   spine           2.660      7.073          6.608     14.799      0.241     31.380
   cluster        16.049     37.528         86.208     14.799      6.477    161.060
   PASS power_ratios: idle 5.77% and partial load 26.04% of full load (146.2610 mW) at SS

Lines of ``power_TT.txt`` (TT, 0.7 V, 25 C), in mW:

.. code-block:: text

   idle: build/checks/activity/idle.vcd, from 53.872 to 1125.100 ns (1071.228 ns)
   cluster         1.184      0.414          0.000      1.031      1.000      3.629
   partial: build/checks/activity/partial.vcd, from 64.892 to 1126.172 ns (1061.280 ns)
   cluster         5.999     11.722         19.338      4.818      1.020     42.897
   full: build/checks/activity/workload.vcd, from 64.892 to 2198.172 ns (2133.280 ns)
   cluster        20.338     45.935         99.963     14.799      0.972    182.007
   PASS power_ratios: idle 1.55% and partial load 22.77% of full load (167.2110 mW) at TT

The ratios compare standard-cell power without the SRAMs.
The SRAM has a typical view only, so the SRAM column and every total that
holds it are estimates at SS.
Leakage at SS is about seven times that at TT, which is why the idle
ratio rises from 1.55% to 5.77%.

Not run
-------

The GDS, LEF and netlists were copied, not opened again.
No chip-level timing run has read the views.
