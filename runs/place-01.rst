First placement of the full block
=================================

This run took the whole RTL at two lanes (synthesized from the working tree
at commit 9f6abe3, 165,265 cells) through ``make place`` with the flow of
commit 42c4a18. It decided how the core is sized, how the scan inputs are
tied and how the high-fanout enables are buffered.

Causes and fixes
----------------

The planned core of 340 x 85 um holds 9,300 um2 of cells at 52%. The netlist
needed 20,918 um2 after the scan swap, so global placement stopped at 133%
utilization (GPL-0301). The floorplan now sizes the core from the cell area at
52% with the macros counted, which gave 457.92 x 114.48 um.

Tying every scan input to its own TIELO cell added 16,335 cells. Each SI is
now looped back from its own QN until the chains are stitched, which needs no
cell and puts the chain's load on every QN.

Timing-driven global placement stalled in ``repair_design`` for over twenty
minutes without progress. A stack sample showed the time in
``ReduceToPiElmore::reduceElmoreDfs``, repeated on the pipeline enables,
which have up to 3,600 loads (``filtered_ready``, ``half_ready``). Marking
them don't-touch did not help. ``repair_design -pre_placement`` before global
placement buffers them first, and the later repair then finished in
145 seconds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Core
     - 340.2 x 85.05 um
     - 457.92 x 114.48 um
   * - Utilization at global placement
     - 132.8%
     - 56.4% placed
   * - Tie cells for scan inputs
     - 16,335
     - 0
   * - ``repair_design`` after placement
     - no end after 20 minutes
     - 145 s
   * - Pre-placement buffers
     - 0
     - 11,315 (+10.6% area)

Result
------

The place stage took 28 minutes (floorplan 20 s, grid 21 s). ``make
check-floorplan`` passed utilization, macro orientation, keep-outs, pin sides
and routing layers, and failed the scan chains, which are not stitched yet.

.. code-block:: text

   tns max -364266.72
   wns max -314.94
   worst slack min -17.64
   Design area 29746 um^2 57% utilization.
   summary: cells 198374
   summary: slvt_pct 1.0

   Startpoint: u_hfilter.height[4]_reg
   Endpoint: u_hfilter.u_filter_weights.weight1[28]_reg
           1199.50   data arrival time
           -314.94   slack (VIOLATED)

   Startpoint: ahb_hwdata[0] (input port clocked by hclk)
   Endpoint: ahb_hresp (output port clocked by hclk)
           -180.88   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Unit
     - Failing endpoints
     - Worst slack
   * - ``hfilter``
     - 1,100
     - -314.9 ps
   * - ``vfilter``
     - 957
     - -295.3 ps
   * - ``sequencer``
     - 45
     - -208.4 ps
   * - ``write_back``
     - 35
     - -192.2 ps
   * - AHB outputs
     - 2
     - -180.9 ps
   * - ``line_buffer``
     - 4
     - -1.4 ps

The stage missed its target of -47 ps by 268 ps. The weight generators of both
filters hold about 1.7 ns of logic between flops before repair, and
``ahb_hresp`` and ``ahb_hreadyout`` are combinational from ``ahb_hwdata``,
which the 1,000 ps input and 900 ps output budgets cannot meet. Hold (-17.6 ps
at FF) is with ideal clocks and is left to the stages after the tree.

Not checked
-----------

The run predates the lane decision (``LANES = 1``) and the sequencer's
commit, so its figures do not describe the current RTL. Routing congestion was
not estimated, and the shift mode was not read.
