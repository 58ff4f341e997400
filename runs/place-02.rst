Placement at one lane
=====================

This run placed the RTL of commit 5364009 (one lane, filter channels in
seven stages) with the flow of commit 20ddf32. It showed that the remaining
setup misses are adder chains that synthesis left as ripple carry, and led to
the Kogge-Stone adder map of commit c574753.

Cause and fix
-------------

All 575 failing endpoints lay in the two filters, the sequencer and
``write_back``. The worst path, from ``partial_sum_q`` to
``ones_complement_q`` in a filter channel, ran through 43 cells, alternating
``OA211x2``, ``OA31x2``, ``AO31x2`` and ``AO211x2``, which is the ripple carry
of the channel's 58-bit sum. A filter channel synthesized alone and timed at
SS without wires showed the same path at 1,771 ps. Mapping the adders' carry
logic to a Kogge-Stone tree before the generic mapping took it to 1,322 ps,
where the worst path moved to the rounding logic, for 0.9% more area.

.. list-table::
   :header-rows: 1

   * - One filter channel, SS, no wires
     - Ripple carry
     - Kogge-Stone
   * - Worst path
     - 1,771 ps (``ones_complement_q``)
     - 1,322 ps (``upper_q``)
   * - Cells
     - 6,628
     - 6,695
   * - Area
     - 789.1 um2
     - 796.3 um2

Result
------

The core was 397.44 x 99.36 um. The stage took 28 minutes, of which
synthesis took 1, the floorplan and grid under 1, and placement with repair
the rest. ``make check-floorplan`` passed every item but the scan chains,
which are not stitched.

.. code-block:: text

   tns max -164364.95
   wns max -361.55
   worst slack min -20.59
   summary: cells 111695
   summary: cell_area_um2 14834.6
   summary: utilization_pct 52.0
   summary: slvt_pct 1.0

   Startpoint: u_hfilter.g_lane[0].g_channel[1].u_filter_channel.partial_sum_q[1]_reg
   Endpoint: u_hfilter.g_lane[0].g_channel[1].u_filter_channel.ones_complement_q[56]_reg
           1253.14   data arrival time
           -361.55   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Unit
     - Failing endpoints
     - Worst slack
   * - ``hfilter``
     - 288
     - -361.6 ps
   * - ``vfilter``
     - 268
     - -343.8 ps
   * - ``sequencer``
     - 14
     - -99.2 ps
   * - ``write_back``
     - 9
     - -54.8 ps

Not checked
-----------

The stage missed its -47 ps target. Hold (-20.6 ps at FF) is with ideal
clocks. Routing congestion was not estimated.
