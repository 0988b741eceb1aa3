Lane registers level with the spine's
=====================================

The first whole run after the review's findings (``make signoff`` at
commit ``093a5ee``, from a fresh clone) gave SIGNOFF PASS at both
levels, but ``make check-flat-timing``, which times both final netlists
with their SPEF across the hierarchy, missed hold at FF on 160 operand
inputs of the spine:

.. code-block:: text

   path hold -5.7 ps from op_b[486] (clock - ps) to u_queue.g_lane[7].lane_b[38]$_DFF_P_ (clock 268.1 ps)
   path hold -5.4 ps from op_c[424] (clock - ps) to u_queue.g_lane[6].g_entry[0].entry_c[40]$_DFF_P_ (clock 269.0 ps)
   path hold -5.2 ps from op_opcode[8] (clock - ps) to u_queue.ir_opcode[8]$_DFFE_PP_ (clock 265.2 ps)
   FAIL flat_timing: hold in func at FF misses by 5.7 ps (failing endpoints 160, worst a hold check at u_queue.g_lane[7].lane_b[38]$_DFF_P_)

The top alone met hold there by +3.8 ps.
An input budget counts from the mean clock arrival at the registers.
At the top alone that mean is the spine's, 255.7 ps at FF, and in the
flat run it is the mean over every register of the cluster, 240.6 ps,
nine tenths of which sit in the lanes.
The lanes' registers therefore saw the clock earlier than the spine's,
by 34 to 49 ps at SS as the tree stage estimates it, and operand data
timed from the flat mean reached the spine's registers 15 ps earlier
than at the top alone.

The cause is the tree builder's balance point for a block.
It balances a lane's clock pin against the latest register that the
lane's timing view shows (``max_clock_tree_path``, 212 to 260 ps at SS),
while the lane's registers arrive at 175 ps on average.
The top's margin of 5 ps, lowered in `top_hold`_, no longer covered the
difference.

Fix
---

The lane's view session now writes its registers' mean arrival at each
corner beside the Liberty view, and the top's tree stage adds BUFx2
cells at each lane's clock pin, one at a time, while the gap between the
lane's registers and the spine's mean at SS shrinks.
Each lane took one or two:

.. code-block:: text

   cts: u_lane0 registers 34.2 ps before the spine's mean at SS, 3.1 ps after 1 delay buffers
   cts: u_lane1 registers 36.5 ps before the spine's mean at SS, -8.5 ps after 2 delay buffers
   cts: u_lane3 registers 48.7 ps before the spine's mean at SS, 3.1 ps after 2 delay buffers
   cts: u_lane6 registers 38.5 ps before the spine's mean at SS, 7.4 ps after 1 delay buffers

These lines are from the tree stage of the run of record, with the
parasitics estimated from placement.
Only the top was built again, from its floorplan, on the same lane.

========================================  =============  =============
Figure                                    Before         After
========================================  =============  =============
flat hold at FF                           -5.7 ps (160)  +5.1 ps
flat setup at SS                          +2.6 ps        +2.6 ps
flat mean arrival at SS / FF              391.4 / 240.6  428.2 / 260.4
flat hold into the lanes at FF            57.1 ps        32.2 ps
flat setup out of the lanes at SS         323.5 ps       213.3 ps
top's flow, final setup / hold            +64.0 / +5.0   +83.6 / +5.1
========================================  =============  =============

Paths into the lanes lose hold and paths out of them lose setup, as the
lanes now clock later, and both keep far more than they need.
The top's sign-off on the changed layout is part of the run of record
(`signoff_of_record`_).

.. _top_hold: top_hold.rst
.. _signoff_of_record: signoff_of_record.rst
