First route of both levels
==========================

This run took the netlists of the first placement through the clock
tree, routing, fill, extraction and the GDS merge, to prove the flow
before the loop's RTL was closed.
Timing still missed at both levels for the reasons that the first
placement records, and so judges nothing but the flow.

================  =========  =========  ==============  ========  ===  ==========================
Level, stage      WNS (ps)   TNS (ps)   worst hold      Overflow  DRC  Area
================  =========  =========  ==============  ========  ===  ==========================
lane, placed      -471.6     -86,603    +0.98           --        --   3,705 um2, 60%
lane, tree        -405.0     -84,113    +9.69           --        --   3,863 um2, 62%
lane, final       -396.8     -81,435    +10.25 FF       0         0    3,888 um2, 63%
top, placed       -210.3     -33,402    +9.23           --        --   58,136 um2 with the blocks
top, tree         -261.6     -53,391    +10.01          --        --   58,506 um2
top, final        -241.9     -46,928    +9.84 FF        0         0    58,929 um2, 32,962 cells
================  =========  =========  ==============  ========  ===  ==========================

The lane's tree had 193 to 208 ps of insertion at SS and 15 ps of skew,
below the planned 300 ps, so the lane gate sees the clock about 180 ps
before the flops.
None of the lane's 1,244 M6 segments lay in the free band.
The top's tree reached the lane clock pins about 190 ps after the root
and the spine's registers at 354 ps, one lane insertion later, as
planned.

The lane gate's enable paths met at SS after the tree: from the
``stall`` pin with 326 ps to spare, from ``in_valid`` with 410 ps, and at
the top from the column stall register through the lane's view with
168 ps.

What failed or went unchecked
-----------------------------

The top carried about 9,500 hold buffers, 29% of its cells, mostly on
scan links between flops behind different clock gates, on the SRAM
write pins, and from a second repair after global routing.
About 100 port paths lost some 10 ps of hold once extracted, because the
global routes overestimate the long operand wires, and are padded by
``flow/common/routed_hold.tcl``.
Sign-off's timing, DRC, LVS and drop checks were not run.
