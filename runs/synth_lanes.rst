First full synthesis and the lane count
=======================================

The first synthesis of the whole block ran the flow's own ``make synth`` at
``LANES = 2``, the plan's default, on the RTL of commit 0f57eb8. It
decided the lane count.

Result
------

The netlist held 164,968 cells with 19,731 um2 of cell area, 16,272 of them
flops. The counts by unit come from the instance prefixes of
``build/mipgen/1_synth.v``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at two lanes
     - Plan
   * - ``hfilter``
     - 54,713
     - 18,000
   * - ``vfilter``
     - 53,748
     - 18,000
   * - ``fetch``
     - 13,488
     - 9,000
   * - ``write_back``
     - 10,872
     - 3,500
   * - ``encode``
     - 10,395
     - 5,000
   * - ``line_buffer``
     - 8,459
     - 1,500
   * - ``axi_read``
     - 4,560
     - 2,500
   * - ``sequencer``
     - 4,106
     - 4,000
   * - ``tail_buffer``
     - 2,710
     - 1,000
   * - ``ahb_regs``
     - 741
     - 1,500
   * - ``cdc``
     - 627
     - 500
   * - total
     - 164,968
     - 64,000

Cause
-----

The filters are three times the plan's figure. One exact three-tap channel
is 6,638 cells on its own (see the record of the filter channel synthesis):
the three 11 x 15 bit multipliers take about 2,750 cells, because ABC maps
each full adder to three gates, and the pipeline flops and their enable
multiplexers about 600. There are 16 channels at two lanes.

Decision
--------

The plan sets ``LANES`` within 1 to 2 to come nearest 50,000 placed cells.
Two lanes are above the 150,000-cell bar of the size check and three times
the planned count, so ``LANES`` is 1 from commit 6139a96. One lane halves
both filters, the unpackers and the encoders, and the engine then consumes
two source texels a clock. The locked throughput goal is per lane (1.9
source texels a clock), so it is unchanged.

One lane
--------

The synthesis of commit c574753, with the seven-stage filter channel, the
credit queues of both filters and Kogge-Stone adders, holds 113,073 cells
and 14,086 um2 at one lane. Placement (run place-03) brings this to 123,520
cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at one lane
   * - ``vfilter``
     - 34,396
   * - ``hfilter``
     - 34,271
   * - ``write_back``
     - 10,715
   * - ``fetch``
     - 8,447
   * - ``line_buffer``
     - 5,827
   * - ``encode``
     - 5,718
   * - ``axi_read``
     - 4,549
   * - ``sequencer``
     - 4,521
   * - ``tail_buffer``
     - 2,706
   * - ``ahb_regs``, ``cdc``, top and reset synchronizer
     - 1,923
   * - total
     - 113,073

The flow of commit 393fd1d carries constants across unit boundaries, which
gives 104,793 synthesized and 109,020 placed cells (run place-04).

This is below the size bar of 150,000 synthesized cells, but it is about
twice the planned 50,000 placed cells and above the ceiling of 100,000
that the limits name. The arithmetic needs it, and no logic was removed to
reach a size.
