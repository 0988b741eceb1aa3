First sign-off run of the top
=============================

The sign-off command ran on the routed top of ``loop_closure`` run E
(RTL commit ``7bd6cc7``) with every check but the function group, DRC
and the drop, which waited for the bump sources.
It was the top's first run of its own, and 13 checks passed, among them
routing, grid, macros, power, clocks (port-register skew included),
sdc, constrained and exceptions.
Six failed; each had a cause in the flow or the RTL, and each is fixed
in the commits named below.

.. code-block:: text

   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: ctrl_rst_n
   FAIL  slack        fail removal/shift/SS: -0.04789 ns (at least 0), ctrl_rst_n to u_ctrl_reset.stage1$_DFF_PN0_/RESETN
   FAIL  lvs          fail gds/cells: 8 cells differ between the GDS and the database: u_lane1 (vfma_lane) is not
                      at its place in the GDS, ...
   FAIL  crossings    fail reset/core_rst_n: core_rst_n reaches g_column[0].u_column.g_lane[0].u_feeder_gate.u_icg.ENA,
                      which is no flip-flop, ... and 894 more
   FAIL  equiv        fail macros: 32 of 3400 macro inputs differ from the synthesised netlist: u_lane7/scan_in[0], ...
   PASS  clocks       16 of 16 items passed, 1521 s

Causes and fixes
----------------

* The GDS merge gave the layout reader the lane's abstract by a path
  relative to the project, which the reader takes relative to the DEF's
  folder. It made each lane an empty dummy cell, and the mirrored north
  row landed 70 um too low. The merge's own check for a missing layout
  never fired either, because the layout tool's Python returns status 0
  on ``sys.exit``. Paths are now absolute and the merge raises on a
  missing macro, which was seen to fail with the abstract left out.
* The reset synchronizer's test bypass, a multiplexer, was mapped with a
  consensus term, so the raw core reset reached 897 registers and gate
  enables in the functional mode. The bypass is now an OR with the
  second stage, which an asserted pin clears at once.
* The control reset synchronizer sits beside its pin, and in shift the
  tester drives the pin with no minimum delay, so removal failed at every
  corner; repair had also taken the pin's buffer out. Each reset pin that
  reaches an asynchronous clear now gets a kept chain of eight small
  buffers at placement.
* Stitching rewires the lanes' scan inputs, which synthesis left open.
  They carry data only while ``scan_en`` is high, and the configuration
  now holds them at 0 for the equivalence and RTL checks.
* The ``rtl`` check failed on 4,853 registers because the spine's RTL
  had changed since this layout; it is judged again on the new layout.

A partial run on a relaid top (spine of commit ``46b5f2e``, the same
lane) then passed crossings, LVS, electrical and structure, and the
removal misses were gone.
The same relayout showed the routed hold step judging its ends on global
routes, since an extraction reaches the timer only through a written
and read SPEF: the final hold at FF was -2.4 ps on ``op_c[268]`` into a
queue entry. With the SPEF read back, 135 ends were padded and the final
hold came to +9.7 ps.
