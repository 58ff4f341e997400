Paths at global placement at one lane
=====================================

This run took the RTL of commit a1e0e97 at one lane, with the five-stage
filter channel, through synthesis, floorplan, grid and timing-driven global
placement with ``repair_design``, and stopped before ``repair_timing``. The
full placement of the same netlist had sat in the first iteration of
``repair_timing`` for 25 minutes, so the paths were read at this point
instead. Every endpoint was reported and grouped by unit.

Result
------

.. code-block:: text

   wns max -334.10
   tns max -208363.89
   u_hfilter.g_lane[0].g_channel[2].u_filter_channel.exponent_q[3]_reg/D  -334.10 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Group
     - Failing endpoints
     - Worst slack
     - Cause
   * - ``hfilter`` channels
     - 448
     - -334.1 ps
     - stage 3 of the channel: the 29-bit finishing add, the leading-zero count and the coarse shift
   * - ``vfilter`` channels
     - 439
     - -299.4 ps
     - the same
   * - weight generators
     - 178
     - -132.5 ps
     - the weight total add and the middle-weight subtract in one setup clock
   * - ``sequencer``
     - 16
     - -117.3 ps
     - the level pitch (from the width) and the row address add in one setup clock
   * - ``write_back``
     - 8
     - -56.7 ps
     - the same
   * - all other units and ports
     - 0
     - +57.5 ps or better
     -

A timing report of the synthesized netlist alone then showed two more
causes behind the filter paths. The filters' 58-bit sums were mapped as
ripple-carry chains (1.7 ns), and the line buffer's ready flop drove the
stall enable of 3,242 filter flops, which synthesis had merged into the
data cones.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - Cause
     - Fix
     - Commit
   * - channel stages too deep
     - seven stages in place of five
     - 5364009
   * - weight total and subtract
     - the total is registered in a setup phase of its own
     - 26f1941
   * - pitch and row address
     - a prepare state registers the pitch first
     - 8b0da9c
   * - stall enable of the filter pipelines
     - the channels always advance into a ten-entry credit queue
     - fae735a
   * - ripple-carry adders
     - Kogge-Stone carry trees in synthesis
     - c574753

The placement of commit c574753 (run place-03) then reached -0.6 ps of
worst setup slack before the clock tree, against a stage target of -47 ps.

Not checked
-----------

Hold and the shift mode were not read in this run.
