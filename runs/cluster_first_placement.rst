First placement of the cluster
==============================

The top's netlist had 16,650 cells and 6,464 registers, synthesized with
the lane's SS view.
Its floorplan follows from the lane's real size of 98.55 x 66.42 um: a die
of 423.846 x 179.280 um, channels of 6.426 um between the tiles of a row
and a spine of 36.18 um.
The die is larger than the plan's 395 x 170 um because the lane came out
larger than the plan's 90 x 60 um.
Scan swapped 6,460 flops and kept the four reset synchronizer flops.
Chains 0 to 3 each take 1,595 of the spine's flops and then chain k of all
eight lanes, and chain 4 holds the 80 ``ctrl_clk`` flops.
Three synchronizer first stages were found, and each is followed in its
chain by its own second stage.

SRAM timing
-----------

The SRAMs' timing view was first read only in the floorplan stage, so the
later stages left the SRAM paths untimed.
With the view read in every stage, the worst paths run from the SRAMs'
read data into the lanes' ``acc_word``:

.. code-block:: text

   Startpoint: g_column[0].u_column.g_lane[0].u_acc_sram.u_macro
   Endpoint: u_lane0 (rising edge-triggered flip-flop clocked by core_clk)
    239.80  239.80 v .../rdata_out[59] (fakeregfile_64x64)
      0.61  315.87 v u_lane0/acc_word[59] (vfma_lane)
              98.48   data required time
           -217.38   slack (VIOLATED)

=================  ========  =========  ===============================================
SRAM view read     WNS (ps)  TNS (ps)   worst path
=================  ========  =========  ===============================================
floorplan only     -115.0    -9,783     ``u_hazard.acc_select_q`` to ``acc_word`` of lanes 5 and 7
every stage        -217.4    -26,857    SRAM read data to ``acc_word`` of lane 0
=================  ========  =========  ===============================================

The lane's view asks for ``acc_word`` 941 ps before the edge, because the
lane's own path from that pin is long, while the lane's constraints give
the pin 400 ps from the spine.
The miss therefore belongs to the lane's ``acc_word`` path and not to the
top's placement.
The SRAM's 239.8 ps clock to output comes from its typical view and is an
estimate.

Power grid
----------

The first grid ran its M8 and M9 straps out to the die's edge, which gave
the supplies pins all round the die, so a drop analysis would have fed the
grid from the edge.
The straps now stop at the core, and the bumps make the pins: 7 rows of
17 bumps on a 25 um checkerboard, with 276 VDD and 261 VSS feed points on
the M9 straps under their pads.
The router's grid check then found all shapes of both supplies connected.

Not checked
-----------

The clock tree, routing, the drop analysis and the early sign-off run were
not run on this database, and the trial global route (no overflow, 111%
of easy capacity at the tightest spot) is not part of the flow.
