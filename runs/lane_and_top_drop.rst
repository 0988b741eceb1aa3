Static drop of the lane and of the top's grid
==============================================

The lane failed the static drop at 1.70% on both rails against its
share of 1.0%.
Its drop map shows a ridge across the whole width of the free M6 band,
flat in x and parabolic in y, with a peak of 11.5 mV at mid-height and
about 1 mV everywhere outside the band.
The cells in the band reach M6 only through the M5 straps (0.12 um at
5.4 um per net), and the nearest M6 pairs stood 4 um below and 4.6 um
above the band, so the M5 straps carried the band's current over an
unsupported span of 32 um.

.. code-block:: text

   fail drop/VDD: 1.6969 % (at most 1), 11.9 mV at _54627_ (21.546, 38.61)
   fail drop/VSS: 1.699 % (at most 1), 11.9 mV at clkbuf_leaf_1__02402_ (21.438, 38.34)

Because the drop of a uniformly loaded strap fed at both ends grows with
the square of its span, the lane's grid now fits the M6 pitch to the
band, so that one pair ends 0.096 um below the band and another starts
0.096 um above it (span 24 um, a factor of 0.56).
The M5 straps repeat every 2.7 um per net, which halves their
resistance across the band.
Neither change alone is enough: the fitted M6 pitch with the old M5
straps gives 1.03% on the same placement and activity.
The lane of RTL commit ``51ccd12`` with the new grid gives, in its whole
run ``lane_signoff_2``:

.. code-block:: text

   drop/VDD: 0.50314 % (at most 1), 3.52 mV at clkbuf_0_g_stage_gate_3__u_gate_u_icg_group3_clock (19.332, 38.61)
   drop/VSS: 0.49143 % (at most 1), 3.44 mV at u_product.l3_pair_sum[42]$_DFF_P_ (14.985, 35.1)

The top was then analysed from its bumps, with the lanes counted at
their own run's power (16.8 mW each, 194 mW in all).
It reached 2.75% against its share of 2.0%, worst at the lanes of the
north row.
The analysis attaches a lane's whole current to the middle of each of
its M6 supply pins, where the top's ten M7 pairs left a gap of 10.8 um,
so about 10 mV of the 19 mV ran along 5 um of lane M6.
With an odd number of M7 pairs the middle pair sits on that point, and
the drop fell to 1.77%.
The remaining drop lies in M8 and M9, whose sheet resistance is that of
M7, so their pairs now repeat every 5.4 um in place of 10.8 um.
In the top's whole run ``top_signoff_1``, with each lane at the
17.67 mW of its own run, the drop is 0.88% on VDD and 0.74% on VSS.

======================================  ==============  ==============
Figure                                  Before          After
======================================  ==============  ==============
lane drop, VDD / VSS                    1.70% / 1.70%   0.50% / 0.49%
lane global route overflow (gcells)     0               2 (M4)
lane router violations                  0               0
lane setup WNS, flow (same netlist)     -63.8 ps        -52.0 ps
lane setup slack, sign-off              not run         -43.4 ps
top drop, VDD / VSS                     2.68% / 2.75%   0.88% / 0.74%
top global route overflow (gcells)      1               39 (M6)
top router violations                   0               0
top setup WNS, flow                     +117 ps         +79 ps
======================================  ==============  ==============

The "before" drops are those of the layouts of RTL commit ``7bd6cc7``,
the top's with the lanes at their own power given in a copy of the
configuration; the "after" drops come from the whole runs on RTL commit
``51ccd12``.
The routing and setup rows were taken on one netlist of the dot rule's
first lane RTL, built with each grid, so that the grid alone differs;
that lane's setup miss came from its RTL and was closed by the ECO
stage (``lane_signoff_2``).
The top's grid keeps a pair of M7 straps on each lane's centre line
partly because the analysis feeds a lane at the middle of each supply
pin; a lane with supply pins only near its centre would lose that gain.
