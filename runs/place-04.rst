Placement with scan_en buffered
===============================

This run placed the one-lane RTL of commit 30d146a with the flow of commit
393fd1d. It replaces place-03, which met the setup target (-0.6 ps) but left
3,273 slew misses, and it fixed the set-up of the place stage and of
synthesis.

Causes and fixes
----------------

In place-03, ``scan_en`` reached all 14,796 SE pins straight from the port,
with 284 ns of slew. ``buffer_ports`` skips an input held by case analysis,
and repair then leaves the net alone. The place stage now frees ``scan_en``
and ``scan_mode`` while it buffers and repairs the design, and holds them at
0 again before timing repair.

The other misses sat on eight nets of 256 loads each, driven by an inverter
whose input the RTL ties off at a filter channel's port. Units are
synthesized apart, so the constant never reached the logic behind the port.
``opt -hier`` after the generic synthesis now carries constants and unused
ports across unit boundaries.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-03
     - place-04
   * - Cells after synthesis
     - 113,073
     - 104,793
   * - Placed cells
     - 123,520
     - 109,020
   * - Cell area
     - 16,060 um2
     - 15,011 um2
   * - Slew misses
     - 3,273
     - 0
   * - Worst setup slack
     - -0.6 ps
     - -15.9 ps
   * - Total negative slack
     - -0.6 ps
     - -99.2 ps
   * - Utilization
     - 52.8%
     - 52.4%

Result
------

The core is 397.44 x 99.36 um. Synthesis took 1 min 53 s, the floorplan 22 s
and its shift-mode name check 8 s, the grid 14 s and placement 8 min 44 s.
Timing repair reached +3.1 ps with ideal clocks, and legalization took back
19 ps. ``make check-floorplan`` passed every item, with the scan chains open
until they are stitched, and the early sign-off run on this database passed
lock, placement, constrained, exceptions and sdc.

.. code-block:: text

   summary: wns_ps -15.9
   summary: tns_ps -99.2
   summary: hold_ps -20.8
   summary: cells 109020
   summary: cell_area_um2 15010.6
   summary: utilization_pct 52.4
   summary: slvt_pct 0.0
   summary: slew_violations 0

   Startpoint: u_hfilter.height[6]_reg
   Endpoint: u_hfilter.u_filter_weights.base_sum0[27]_reg
            902.88   data arrival time
            -15.94   slack (VIOLATED)

The 30 failing endpoints all lie in the weight generator of ``hfilter``.

Not checked
-----------

Hold (-20.8 ps at FF, into the tail buffer macros) is with ideal clocks and
is for the stages after the tree. Routing congestion was not estimated, and
the shift mode was checked for its names only.
