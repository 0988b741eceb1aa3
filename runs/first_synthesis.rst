First synthesis
===============

Both levels were synthesized at full size from their first complete RTL,
at SS with LVT flops and LVT, SLVT and RVT logic, to count cells against
the plan's estimates and to set the operand queue's depth.

=====================================  ==========  ==========  ============================
Netlist                                Cells       Estimate    Note
=====================================  ==========  ==========  ============================
lane, first RTL                        25,778      27,000      2,324 flops
lane, after the loop's restructure     29,073      27,000      2,394 flops, 8% over
top's own logic, ``QUEUE_DEPTH`` 1     16,332      15,000      6,460 flops, 9% over
top's own logic, ``QUEUE_DEPTH`` 2     19,498      15,000      8,024 flops, 30% over
loop alone, first RTL                  8,544       --          missed the period by 477 ps
=====================================  ==========  ==========  ============================

``QUEUE_DEPTH`` 1 comes nearest the top's estimate and is the depth of
the delivered design; 2 stays allowed by the parameter.
Both levels remain above their estimates.
The lane grew with the loop's three paths and the normalization of
subnormal operands, and the top carries one inverter on most flops,
because the kit's scan flop has only an inverted output; 5,815 of the
top's 16,332 cells are such inverters.
Neither level is padded or cut to reach its estimate, and both lie well
inside the limits' ceilings of 54,000 and 30,000 cells.
