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

The count at one lane is given by the placement record that follows this
one. It is still about twice the planned 50,000 cells, because the
arithmetic needs it, and no logic was removed to reach a size.
