Run signoff-04: fourth whole sign-off run
=========================================

Run signoff-04 is ``SIGNOFF_RECORD=1 make signoff`` on a clean clone of the
repository with an empty build folder, taken at commit e800858. It ran from
synthesis to the last of the project's own checks in one pass, in 2 h 54 min
(21:15 to 00:09), and no stage was started again. Before the sign-off step
began, the clone was moved on to commit d4c3fc8, whose changes are a document
(54d0275) and the removal of the slew row from ``signoff/pending``, since
the routed extraction had no pin over the slew limit. No input of any stage
changed.

It is the first run in which every net is held to 32 loads in the placement,
tree and global-route repairs, and in which the global-route stage gives the
SRAM inputs 10 ps more hold margin than the rest (see the physical design
guide, "Stage margins").

.. list-table::
   :header-rows: 1

   * - Attempt
     - Commit
     - Outcome
   * - 1
     - 69890a0
     - global route repaired hold to 20 ps at every endpoint, which took in 7,683 endpoints (most of them scan links); stopped during hold repair, 22 minutes into the stage
   * - 2
     - e800858
     - a new clean clone and empty build; ran to the end

Flow
----

Every signal net had at most 32 loads at global route. Global routing left
no overflow, and detailed routing took 56 minutes on 8 threads with a peak of
37.0 GB and left no marker. Setup and hold were met on the routed
extraction, so the routed repair stage changed nothing: no Vt swap, no new
cell and no net routed again.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Hold
     - Cells
     - Note
   * - place
     - -0.9 ps
     - -2.6 ps
     - -17.8 ps
     - 109,757
     - ideal clocks
   * - cts
     - +8.4 ps
     - 0.0 ps
     - +0.8 ps
     - 119,140
     -
   * - grt
     - -0.5 ps
     - -0.5 ps
     - +8.5 ps
     - 119,472
     - no overflow; 330 hold buffers
   * - route
     - +13.7 ps
     - 0.0 ps
     - +1.0 ps
     - 119,472
     - no pin over a slew, load or fanout limit
   * - eco
     - +13.7 ps
     - 0.0 ps
     - +1.0 ps
     - 119,472
     - nothing to repair
   * - final
     - +13.7 ps
     - 0.0 ps
     - +1.0 ps
     - 119,472
     -

Excerpts: ``runs/signoff-04/eco.txt``.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL mipgen (not signed off): 25 passed; failed: clocks; open: mutants;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The one item that failed and was not on the pending list is the port skew of
``clk`` at SS: ``u_line_buffer.captured[0]_reg``, which takes a word read
from an SRAM, is clocked 47.30 ps after the mean of the 1,423 port
registers, against a limit of 47.15 ps. It is the only register over, and
the same register is the latest at TT (44.9 ps) and FF (44.7 ps), within
the limit. Its leaf buffer hangs at the far end of a 28-load branch net of
the line buffer's gated clock (84 fF, shared with SRAM clock buffers) and
arrives 107 ps after that branch's driver, against 39 ps for a near leaf.
The item now stands in ``signoff/pending``. The slew limit, open in run
signoff-03, is met: the worst pin has 235 ps at FF against 320 ps.

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-03
     - signoff-04
   * - setup, SS
     - +5.5 ps
     - +13.8 ps
   * - hold, FF
     - +0.02 ps
     - +1.0 ps
   * - clock slew, TT
     - 54.9 ps
     - 58.0 ps
   * - port skew, ``clk``
     - 42.3 ps
     - 47.3 ps at SS (fails)
   * - slew, FF
     - 335 ps on 18 pins (fails)
     - 235 ps
   * - IR drop
     - 2.04%
     - 2.04%
   * - power
     - 91.9 mW
     - 91.9 mW
   * - router markers after the last route
     - 0
     - 0
   * - cells
     - 119,178
     - 119,472

Excerpts: ``runs/signoff-04/signoff_verdicts.txt``. Figures of the sign-off
step are in ``runs/signoff.csv`` (written by ``--record``).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome
   * - floorplan, Vt and scan targets on ``final.odb``
     - pass
   * - scan shift
     - pass: 14,771 flops in 8 chains, no wrong or unknown bit
   * - four-state reset simulation
     - pass: every control output known after reset
   * - RC correlation
     - fails: M2 to M6 within 2.1%, M7 +8.7%; 467 of the 500 worst setup endpoints (93.4%) within 25 ps, median -6.9 ps; one net of the split extraction 6.8% off sign-off's
   * - stage margins
     - pass: setup drift -14.7, -5.4 and -14.3 ps at place, cts and grt; hold drift -18.8, -0.2 and 7.5 ps

``make signoff`` therefore ended with "5 passed, 2 failed": the sign-off
step and RC correlation.

In the RC correlation, M7 carries only 988 um of wire. The flow's M7
capacitance came from run signoff-03's correlation (0.1704 fF/um), and this
layout's extraction gives 0.1568 fF/um. The 33 endpoints beyond 25 ps are
all on the pessimistic side: the global-route estimate reads 25 to 33 ps less
slack than the extraction, on the filter channels' ``ones_complement_q`` and
``product_q`` registers and one weight register. Run signoff-03's were on
the optimistic side, behind the 90-load net that the fanout limit has since
split. The split extraction gave net ``_65064_`` 1.316 fF against sign-off's
1.232 fF, with the total within 0.001%. On the worst endpoint,
``ones_complement_q[42]_reg`` of channel 2 (estimate +8.3 ps, extracted
+41.4 ps), the two clock paths nearly cancel (3 ps), and the data path reads
30.5 ps slower in the estimate over its 20 stages: their short nets carry
10 to 20% more load in the estimate than in the extraction. The global
router puts 14.6% more length on M2 and 20% less on M4 than the detailed
router over the whole layout, while the capacitance per um agrees within
0.6% on both; this points to the estimated lengths or their layers rather
than to the capacitance per um, which was not checked net by net. The causes of the M7 and split
extraction misses were not analysed. The run wrote new per-layer values to
``scripts/rc_correlation/layer_rc.tcl`` (M7 0.1568 fF/um, the rest within
2.1% of the old), which are committed with this record for the next run.
Excerpts: ``rc_correlation.rpt`` and ``stage_drift.rpt`` in
``runs/signoff-04/``.

Not checked
-----------

Sign-off's drc deck drew 91 of the die's 451 windows. The cause of DRT-1231
inside the router was not found. A probe of the routed repair stage's
buffer branch on run signoff-03's layout (21 hold buffers, 42 nets) stopped
with it again (see the physical design guide, "Stage margins"), so a routed
repair that adds cells still falls back to routing every net again.

The clock slew at TT rose from 54.9 to 58.0 ps (limit 60 ps), at
``u_reset_sync.u_first/CLK``; why it rose was not looked into.

After the run, ``signoff run signoff/mipgen.toml`` was run once more, with
every check, on the same layout and with the pending list of commit 290d3b9,
to its own ``--out`` folder and without ``--record``. It ended
``SIGNOFF OPEN mipgen (not signed off): 26 passed; open: mutants, clocks``,
so the pending list now covers every item that fails and holds no row
without a failure under it. The verdict of run signoff-04 stays the FAIL
above.

No run is left going. The build of this run keeps every stage's database.
The port skew miss can be mended in two places: by a Vt swap of the leaf
buffer ``clkbuf_leaf_1_u_line_buffer.gated_clk`` in the routed repair stage,
which needs no routing and restarts from ``7_route.odb``, or in the tree
stage, by holding port registers near the mean arrival, which restarts from
``4_place.odb``. Either is followed by one more clean ``make signoff``.
