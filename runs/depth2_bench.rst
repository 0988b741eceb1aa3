Bench, coverage and mutants at queue depth 2
============================================

The cluster built with ``QUEUE_DEPTH`` 2 had been run only through the
design and bench checks, with five of the twelve bench runs.
On 2026-12-20 its coverage and mutants were run for the first time, with
``signoff run signoff/vfma_cluster.toml -D queue=_depth2 --only
lock,design,bench,coverage,mutants -j 12``, first on the release commit
``c84a215`` (18:22 to 18:34 UTC) and then with a depth-2 set of vectors
for every run (18:41 to 18:54).

First run
---------

.. code-block:: text

   PASS  bench        9 of 9 items passed, 126 s
   PASS  coverage     3 of 3 items passed, 186 s
   FAIL  mutants      1 of 2 items passed, 731 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
           note: survivor 0 (all): rtl/lane/vfma_loop_dot.sv:98: u_lane4.u_loop.u_dot.term_g[2] inverted
           note: survivor 2 (all): rtl/lane/vfma_loop_add.sv:23: u_lane4.u_loop.u_near_setup.g_pair[1].u_difference.b[3] inverted
           note: survivor 28 (all): rtl/lane/vfma_loop_sum_nonzero.sv:25: u_lane5.u_loop.u_near.u_low.level[773] stuck at 1
           note: survivor 93 (control): rtl/cluster/vfma_cluster.sv:487: stall stuck at 0 in '!stall', in the logic of u_control_registers.result_taken

Three new survivors lie in the lanes' dot and near paths, which only
``dot8``, ``specials`` and ``window`` reach in full, and none of those
ran at depth 2.
The fourth miscounts results taken under a stall, which ``control``
reads back, and ``control`` did not run at depth 2 either.
The other five survivors are those of the default build, which
``tb/README.rst`` argues.
Lines were 98.9% and branches 97.3% covered, against 99.4% and 99.5% in
the default build.

Fix
---

The vector generator now writes a depth-2 set of ``dot8``, ``partial``,
``specials`` and ``window`` as well, the model simulating each with
``QUEUE_DEPTH`` 2, and the depth-2 design file runs all twelve bench
runs.
The sets of the default build are unchanged
(``python3 model/gen_cases.py --check``: 60 files match).

.. code-block:: text

   PASS  bench        16 of 16 items passed, 133 s
   PASS  coverage     3 of 3 items passed, 194 s
   PASS  mutants      2 of 2 items passed, 778 s
   figures: bench_ops_per_cycle=1 bench_cycles=2012 ... bench_fp8_products_per_cycle=64 bench_stall_slots_per_cycle=1

=====================  ==============  ==============  ==============
Figure                 depth 2, before depth 2, after   default build
=====================  ==============  ==============  ==============
bench runs             5               12              12
mutants, all           80%             90%             90%
mutants, control       85%             90%             90%
coverage, lines        98.9%           99.4%           99.4%
coverage, branches     97.3%           99.5%           99.5%
=====================  ==============  ==============  ==============

In the second run ``window`` caught mutant 0, ``specials`` mutants 2
and 28, and ``control`` mutant 93, so the survivors at depth 2 are now
the five of the default build.
CI runs the depth-2 coverage with its bench, and ``make signoff`` runs
its mutants too, since they take about ten minutes at twelve threads.
The release commit itself does not hold this change, and its layout does
not depend on it.

``make signoff-depth2`` at commit ``0c0c1ec`` (eight threads, 19:15 to
19:28 UTC) gave the same verdicts, the mutants in 748 s, and a clean
clone of that commit passed CI in 850 s with the depth-2 bench and
coverage step at 216 s.
