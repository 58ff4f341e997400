RTL freeze
==========

The RTL is frozen at commit 30d146a, the last commit that changed ``rtl/``.
Scan stitching, the clock trees and global routing (run flow-05) needed no
further RTL change, and the bench, coverage and both mutant draws were run on
this RTL (12 of 12 bench runs pass, lines 99.2% and branches 98.8%, mutants 25
of 30 and 18 of 20). A later change to ``rtl/`` needs a reason from a report,
a review or a failing test, given in its commit message.

Size and outline
----------------

The outline follows from the synthesized area at the starting utilization of
52% and an aspect ratio of 4:1, with the height rounded up to 2.16 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells (one lane)
     - 104,794
   * - Synthesized cell area
     - 13,356 um2
   * - Cell area after the scan swap
     - 14,433 um2
   * - SRAM macro area (8 x 361.2 and 4 x 702.2 um2)
     - 5,698 um2
   * - Core, width x height
     - 397.44 x 99.36 um
   * - Core area
     - 39,490 um2
   * - Die, width x height (2.16 um margin)
     - 401.76 x 103.68 um
   * - Die area
     - 41,654 um2
   * - Utilization at the floorplan
     - 51.0%

The figures come from ``build/mipgen/reports/synth_stat.txt`` and
``regions.rpt`` of run flow-05, which the clean sign-off build repeats.
