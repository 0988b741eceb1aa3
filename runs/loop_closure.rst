Loop closure
============

The first placement showed that no layout setting could recover the
lane: every failing path ran through the accumulate loop, some 50 cells
deep against the plan's 28 levels.

Cause and fix
-------------

The loop shifted the product before its add because the product side
delivered an unnormalized significand for subnormal operands, and its
near and far paths shared one shifter and one adder and split only after
the add.
The alignment it formed for the next operation came after the
normalization and was its deepest path.
The product side now normalizes subnormal FP64 operands in stage 1, so
the product sits at a fixed place in the loop's frame.
The loop has a far path with full alignment and a one-place
normalization, a near path with a 0 to 2 place alignment and a full
normalization from anticipated leading zeros, and a dot path of its own,
chosen at the end.
The next operation's alignment is formed for every exponent that each
path can give and chosen last.
Synthesis runs at high effort, which meets the period where the default
effort missed it.

======================================  ===============  ===================  ===========
Netlist                                 Cells            Synthesis estimate   SLVT cells
======================================  ===============  ===================  ===========
loop alone, before                      9,165            -401 ps              62.5%
loop alone, after, default effort       12,419           -29 ps               64.0%
loop alone, after, high effort          12,021           met at 1011.8 ps     67.4%
lane, after, default effort             31,140           -46 ps               37.1%
lane, after, high effort                29,073           met                  31.3%
======================================  ===============  ===================  ===========

Run A placed the new lane with ``repair_design`` alone and left the
loop 85 ps short at placement:

.. code-block:: text

   Startpoint: u_loop.l6_sig[8]$_DFF_P_
   Endpoint: u_loop.l6_product_amount[2]$_DFF_P_
     1087.55   data arrival time
     1002.09   data required time
      -85.46   slack (VIOLATED)

The tree's repair then closed it, and the routed lane met the period
with 7.5 ps to spare, hold 10.2 ps at FF, no overflow and no DRC.
The top placed against the routed lane's views at -160.8 ps, all of it
on the scan outputs of the far lanes timed in ``func`` against the result
bus's 430 ps.
The scan ports now have 100 ps each way in ``func``, since the chains
carry data only in ``shift``, and the top placed at +70.1 ps and built
its tree at +58.0 ps.
Its detailed routing stopped with 966 violations, 840 of them V7 cuts on
VSS where the core grid's M5-to-M8 stacks meet the lanes' M7-to-M8 vias
at the edge of the north row, which grew with the lane.

Run B adds a setup repair at placement.
The placed lane came to -46.7 ps, within 5% of the period, and the top
to +131.0 ps, but the repaired placement left the lane's tree at
-24.3 ps and the routed lane at -16.7 ps, against +7.5 ps in run A.
That gap is the next closure work; the placed figures meet the
trial-netlist target at both levels.
The lane's placed netlist of run B is proved equal to its RTL.

Run C routes the top of run B with the grid of ``flow/cluster/pdn.tcl``
rewritten: M8 straps keep 1.08 um and the spine's M5 straps 0.54 um clear
of every lane edge, and the lanes' M7 straps are centred on their supply
pins.
The 966 violations fell to none, with no overflow, and the routed top
meets setup with 113.7 ps to spare and hold with 10.0 ps.
Sign-off's routing and grid checks pass on it.

Run D repeats run B's flow, with the top's new grid, on the RTL of the
near-path fix (commit ``7bd6cc7``), which keeps every bit of a near-path
difference.
The lane synthesized to 29,009 cells with 31.6% SLVT, placed at
-21.4 ps, built its tree at +1.3 ps and routed at +7.5 ps with hold
+10.2 ps at FF.
The top placed at +131.0 ps and routed at +117.1 ps with hold +10.0 ps.
Neither level has overflow or router DRC.
These are the flow's own reports; the last sign-off timing of the lane,
on run B's database, read -9.7 ps at SS over 6 of 4,601 endpoints.

Run E repeats run D's routing stages after the hold padding step was
changed to OpenROAD's plain extraction command.
The lane is unchanged at +7.5 ps of setup and +10.2 ps of hold; the top
routes at +117.1 ps of setup, and its worst hold at FF falls from +10.0
to +3.1 ps, because the plain extraction sees the long operand wires a
little differently and pads fewer ends.
Hold still meets at every end.
