Sign-off of record
==================

``make signoff`` ran once on a fresh clone of commit ``eb70ab8`` with an
empty build folder, from 13:53 to 15:23 UTC on 2026-12-20 (90
minutes, ``make -j2`` with eight threads for every layout stage and
sign-off run).
It synthesized and laid out both levels, ran the sign-off command on the
lane and then on the top, and then the project's own checks.
The ``record`` check compared both levels' figures against
``runs/signoff.csv`` as committed: the lane's from a first whole run at
commit ``093a5ee``, and the top's from its whole run with ``--record``
on the layout of ``runs/flat_hold.rst``.
Every layout stage pins its thread count, and the lane of this run gave
exactly the figures of the first run.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS vfma_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vfma_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own checks, in ``make checks`` after both runs:

.. code-block:: text

   PASS reset_xprop: no control output is unknown in the 50 core and 50 control cycles after reset
   PASS gating_share: 99.81% of 26955 flops are behind a clock gate (at least 90%)
   PASS vt_mix: 27.44% of 306569 standard cells are SLVT (at most 32%)
   PASS scan_shift: 64 bits passed each of 5 chains
   PASS flat_timing: setup at SS and hold at SS and FF are met flat in both modes
   PASS power_ratios: idle 1.55% and partial load 22.77% of full load (167.2110 mW) at TT
   PASS power_ratios: idle 5.77% and partial load 26.04% of full load (146.2610 mW) at SS

Flat timing gave setup +2.6 ps at SS and hold +5.1 ps at FF, with every
path into the lanes at +222.3 ps or more at SS.
``make prove-mutants`` proved both argued mutants unchanged for one step
of the loop, and both of its changed patches failed as they must.

Figures
-------

==============================  ===================  ===================
Figure                          Lane                 Top
==============================  ===================  ===================
setup at SS                     +9.9 ps              +85.3 ps
hold at FF                      +9.9 ps              +3.9 ps
static drop, VDD / VSS          0.57% / 0.55%        0.90% / 0.77%
power at TT (sign-off)          18.10 mW             203.56 mW, lanes at their own
cells, synthesized / placed     30,419 / 34,921      16,622 / 27,201
die                             107.082 x 72.36 um   457.002 x 191.16 um
die area goal                   7,748.5 of 7,749     87,360.5 of 87,361
mutants, all / control          93.3% / 100%         90% / 90%
coverage, lines / branches      99.1% / 99.2%        99.4% / 99.5%
==============================  ===================  ===================

Placed counts include the taps, and the top's its 16 macros.
The whole cluster places 306,569 standard cells against the estimate of
about 231,000.

What was not run
----------------

The release bars (``signoff run --release``) were not run.
``make prove-queue`` joined the own checks after this commit and was run
on its own at commit ``0b92036``, whose RTL is the same: it passed at
both depths, and its bad rule failed as it should.
