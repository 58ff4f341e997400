Run signoff-09: first full run with the new clock plan and layer RC
====================================================================

Run signoff-09 is ``SIGNOFF_RECORD=1 make signoff`` on a clean clone of the
repository with an empty build folder, started at commit f2bf8ec on
2026-12-28 at 08:45. It ran from synthesis to the last of the project's own
checks in one pass (08:45 to 14:00, 5 h 15 min), and no stage was started
again. The clone was moved on once, at 08:52 during placement, to commit
68f300f, before the tree stage began. Between the two commits only
``flow/cts.tcl`` (the tree stage's sizing step) and documents changed, so
synthesis, floorplan and placement ran on files equal in both, and every
later stage on 68f300f's.

It is the run that the stage margins of the next run are set from: the
first full run with the trunk and per-column gate copies (physical design
guide, Clock plan) and with M7's layer RC set from the global route's own
neighbour share (physical design guide, Layer RC from the global route).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Hold
     - Cells
     - Note
   * - place
     - -0.6 ps
     - -0.6 ps
     - -17.2 ps
     - 109,952
     - ideal clocks, margin 110 ps; ``4_place.odb`` equal to run signoff-08's
   * - cts
     - +40.0 ps
     - 0.0 ps
     - +12.7 ps
     - 120,082
     - 8,532 hold buffers for 6,787 endpoints under 18 ps
   * - grt
     - +22.1 ps
     - 0.0 ps
     - +13.7 ps
     - 120,294
     - 0 overflow, 193 hold buffers
   * - route
     - +3.5 ps
     - 0.0 ps
     - -1.4 ps
     - 120,294
     - 0 markers, 58 min on 8 threads, peak 35.8 GB
   * - final
     - +9.6 ps
     - 0.0 ps
     - +0.3 ps
     - 120,301
     - routed repair: 6 Vt swaps, 7 hold buffers, full reroute, 245 markers

The tree stage of this commit sized 17 tree buffers, but its sizing rounds
read the slews from before each swap, so its own report (56.1 ps at the
slowest tree pin) was stale. A fresh session on its ``5_1_tree.odb`` read
49.7 ps. Commit b62c1b7 adds the query after each round.

At global route, on the SS corner with the clock wire estimate of the tree
judge of run tree-01, the mean ``clk`` register arrival was 508.9 ps
(474.5 to 537.9 ps, spread 63.3 ps), against 486.8 ps (449.2 to 565.0 ps,
spread 115.8 ps) on run signoff-08's global-route database in the same
session script.

The routed extraction left 7 hold endpoints short (the worst -1.4 ps, scan
links into ``u_hfilter.u_credit_queue.entry``), so the routed repair took
its buffering branch: 7 hold buffers, 33 nets to route. The incremental
route stopped with DRT-1231 on ``u_line_buffer.captured[370]_reg/SI``, an
unchanged flop, so the stage routed every signal net again from its guides
(1 h 15 min). That route ended after 64 iterations with 245 markers, all
Metal Spacing on M1 and M2 between the tree builder's root nets
(``clknet_0_*``, which carry its double-spacing rule) and the VDD and VSS
rails. The first detailed route had left none. The stage writes the
database with the count and does not stop on it. Sign-off's routing check
holds nets with a non-default rule to the LEF's spacing, and its deck drew
91 of the 451 windows, so neither judges these markers.

Sign-off
--------

Sign-off (signoff 1.6d) gave SIGNOFF OPEN: 26 checks passed and mutants
stayed open at 25 of 30 (bar 26), with the reason listed in
``signoff/pending``. No check failed. The set-aside analysis of survivors
16 and 23 again stopped at its CPU limit of 26 s (``prlimit --cpu=26``),
and their proofs at 20 s. The excerpt is in
``runs/signoff-09/signoff_verdicts.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-08
     - signoff-09
   * - Setup slack, SS
     - +13.1 ps
     - +10.1 ps
   * - Hold slack, FF
     - +5.5 ps
     - +0.3 ps
   * - Clock slew at register clock pins, TT (limit 60 ps)
     - 57.6 ps
     - 34.4 ps
   * - Port skew (limit 47.15 ps)
     - 24.0 ps
     - 18.0 ps
   * - Static IR drop (limit 2.5%)
     - 1.97%
     - 1.97%
   * - Power at the workload
     - 88.8 mW
     - 89.3 mW
   * - Cells, placed and routed
     - 120,146
     - 120,301
   * - Cell area
     - 15,976 um2
     - 16,014 um2
   * - Mutants, all
     - 25 of 30
     - 25 of 30

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan, Vt and scan targets, scan shift, four-state reset
     - pass
   * - Clock tree slew at every pin (60 ps)
     - pass in both modes at SS, TT and FF: slowest input 52.6/50.8/51.6 ps, output 48.7/33.4/25.4 ps, register 39.1/34.4/33.2 ps, macro 36.7/25.4/19.4 ps (SS/TT/FF)
   * - RC correlation
     - pass: M2 to M7 within 2.3% (M7 -0.3% on 1,084 um), split extraction 0 nets off (totals +0.000%), slack 500 of 500 within 25 ps (median -7.5 ps)
   * - Stage margins
     - fails: p99 drift 120.1 ps at placement setup (margin 110 ps), 20.8 ps at tree hold (18 ps) and 16.3 ps at global-route hold (14 ps); tree and global-route setup (50.7 and 21.2 ps against 53 and 40 ps) and placement hold (29.7 ps against 53 ps) covered
   * - Hand-off views read back
     - pass

The endpoints beyond the placement setup margin are again the write-back
registers behind ``m_axi_wready`` (36 of 500, the worst
``u_write_back.m_axi_wdata[14]_reg`` at 122.2 ps). Those beyond the tree and
global-route hold margins are the scan links into
``u_hfilter.u_credit_queue.entry``, the same endpoints that the routed
extraction left short.

What the run decided
--------------------

- The clock plan and the layer RC hold on a full run: the clock slew and
  RC correlation checks pass, and sign-off's register clock slew at TT fell
  from 57.6 to 34.4 ps.
- The stage margins of the next run (commit 3b7f325) are set from this run's
  drift and runs signoff-04 to -08 (physical design guide, Stage margins).
  Its endpoint table is ``runs/signoff-09/stage_endpoints.tsv``, written by
  ``scripts/stage_drift/stage_drift.py --keep`` from the run's own tables.

What failed or went unchecked
-----------------------------

- Stage margins failed at placement setup, tree hold and global-route hold.
- Mutants stayed open at 25 of 30.
- The routed repair's full reroute left 245 non-default-rule spacing
  markers, which no check of sign-off's or of the project's judges. Why
  the reroute from guides breaks the root nets' rule where the first route
  met it was not analysed.
- Hold slack at FF is +0.3 ps at sign-off, on the same scan links.
