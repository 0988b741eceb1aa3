ECOs of earlier releases
========================

The layouts of release 2.0 are built from the RTL, with the changes of
releases 1.1 and 1.3 folded in, so they need no ECO.
The ECO stages of those two releases are kept here as they stood, each
file at the path it held in its release's commit.
Nothing here is part of the build or of CI: the Makefile includes none
of it, and the files read the RTL, bench and constraints of their own
release, so they run only in a checkout of that commit, where the same
files stand in place.

============  ========  ==============================================
Folder        Commit    Change
============  ========  ==============================================
release_1_1   732934d   release 1.1: the changed registers' fan-in
                        cones brought into the routed top of release
                        1.0
release_1_3   1acedf6   release 1.3: ``COUNT_FREEZE`` by a metal-only
                        change of the routed release 1.2 top, on its
                        spare cells
============  ========  ==============================================

At either commit, ``make signoff`` lays out and signs off the release's
lane and base top and then the ECO top (``make signoff-eco`` alone), and
``make handoff`` adds the ECO top's views.

Each folder holds that commit's ``flow/eco.mk``, the ECO stage's scripts
under ``flow/``, the RTL and bench patches under ``eco/``, and the
sign-off configuration and design file of the ECO top.
In release 1.3, ``flow/common/vt_recovery.tcl`` is the version that its
``flow/common/eco.tcl`` sources; HEAD's files of the same names have
changed since.
``doc/release_notes.rst`` gives each release's figures and how to build
it, and ``runs/eco_1_1.rst`` and ``runs/release_1_3.rst`` record the two
ECOs' runs.
