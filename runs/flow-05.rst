Run flow-05: scan chains, clock trees and global route
=====================================================

Run flow-05 took the RTL of place-04 through scan stitching, the clock trees
and global routing, with the flow of commit 951aa00. It decided the macro
clock taps and showed that the design can go on to detailed routing.

Macro clock taps
----------------

A trial of the tree stage on the placed database of place-04 hung each SRAM
clock pin straight on the nearest tree net of its gate's branch. The tail
buffer's pins then hung on a top-level branch net of 159 fF, and reached the
pin with a 215 ps slew and 95 ps of wire delay, 106 ps after the registers
that write them:

.. code-block:: text

   u_tail_buffer.u_word0.u_macro/wd_in[62]   required 425.72  arrival 315.89  slack -109.82 (VIOLATED)
   [INFO RSZ-0032] Inserted 4072 hold buffers.

Each macro now gets a ``BUFx8`` of its own beside its clock pin, and the tap
is chosen against the registers that feed the macro (found by their fan-in)
rather than its neighbours. With the target at 40 ps before their mean
arrival, or 10 ps before the earliest of them, the same trial inserted 1,878
hold buffers and the worst macro input hold before repair was -53.7 ps.

.. list-table::
   :header-rows: 1

   * - Trial on place-04
     - Worst hold before repair
     - Hold buffers
   * - taps on the nearest branch net
     - -109.8 ps
     - 4,072
   * - own buffer, tap by fan-in arrival
     - -53.7 ps
     - 1,878

In flow-05 the line buffer macros took a tap at 431.9 ps (slow corner) for a
target of 444.2 ps, and the tail buffer macros one at 416.4 ps for targets of
444.9 to 448.8 ps (``reports/macro_clocks.rpt``).

Hold on the chains
------------------

The stitched chains link flops of different gated branches, and adjacent
flops in a chain have no logic between them. With ``scan_en`` free, the tree
stage found 4,442 hold endpoints against 1,251 in the unstitched trial, and
inserted 8,551 hold buffers. The global route stage found 1,299 more after
legalization and inserted 1,545.

Clock trees
-----------

The tree builder balances the nine clock gates from the port and builds a
tree under each. Register arrival at the slow corner is about 480 to 500 ps.
``report_clock_skew`` gives 329 ps for ``clk``, between the reset
synchronizer and the clock pin of a gate, which is early by design, and 28 ps
for ``hclk`` (88 ps with its 60 ps uncertainty).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Hold
     - Cells
     - Utilization
   * - place
     - +1.8 ps
     - 0.0 ps
     - -17.0 ps (ideal clocks)
     - 108,949
     - 52.4%
   * - cts
     - -10.4 ps
     - -43.1 ps
     - -35.4 ps
     - 118,640
     - 55.0%
   * - grt
     - -20.2 ps
     - -171.1 ps
     - -0.5 ps
     - 120,186
     - 55.3%

Global routing had no overflow, with M2 at 43% and M3 at 31% of their
tracks. The worst setup path at global route runs from ``m_axi_wready`` into
the write-back hold register, through a buffer with 60 loads whose far wire
adds 140 ps. The ``clk`` port's own net shows a 159 ps slew at the slow
corner, from the pin to the root buffer; the clock slew at the register pins
is left to sign-off. Detailed routing was not run in this build. It was run
in the clean build of the sign-off run.
