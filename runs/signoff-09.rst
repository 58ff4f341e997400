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
Metal Spacing on M1 and M2 at nets that carry the tree builder's
double-spacing rule, most of them against the VDD and VSS rails. The first
detailed route had left none. The stage writes the database with the count
and does not stop on it. Sign-off's routing check holds nets with a
non-default rule to the LEF's spacing, and its deck drew 91 of the 451
windows, so neither judges these markers. They were judged afterwards
(Markers of the full reroute).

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

Markers of the full reroute
---------------------------

The 245 markers were judged afterwards from the run's kept build folder,
without a new route. Every one touches a net of the tree builder's rules
(``CTS_NDR_0`` to ``CTS_NDR_36``), which double the spacing of M1 to M3
from the LEF's 18 nm to 36 nm and keep the width at 18 nm. Each rule holds
a root net (``clknet_0_*``) and the tap net that drives its root buffer,
74 nets in all. Of the markers, 168 lie on 37 root nets and 77 on 35 tap
nets. The other side is a rail for 214 markers (134 VSS, 80 VDD), a pin or
obstruction of a clock gate or register for 16, a signal net for 13, and
the same net for 2.

Each marker box was measured against the shapes of ``7_route.odb`` (the
routed stage's layout, written out as DEF) and of ``final.def`` (the
layout that the routed repair wrote).

.. list-table::
   :header-rows: 1

   * - Shapes on each side of the box
     - Layer
     - Markers
     - Gap
   * - Pin access via, patch or wire of the rule's net (TAPER), and a rail
     - M2
     - 142
     - 27 nm
   * - The cell's own pin on the rule's net, and a rail
     - M1
     - 72
     - 18 to 25 nm
   * - Pin access via on a clock gate output (TAPER), and the gate's own obstruction
     - M1
     - 15
     - 19.3 and 19.7 nm, corner to corner
   * - Pin access via or wire (TAPER), and a signal net or register pin on the next track
     - M2
     - 14
     - 18 nm
   * - Pin access via (TAPER), and the buffer's own pin on the same net
     - M1
     - 2
     - 18 nm

Every gap meets the LEF's 18 nm, so the layout meets the kit's own
spacing, and each marker counts against the rule's 36 nm alone. The rule
does not apply at any of these shapes. A shape marked TAPER takes the
default width and spacing, and an ASAP7 cell's pins sit 18 nm from its
rail in the library layout, which no route can change.

The markers describe the first route's shapes rather than the reroute's. All
245 boxes are bounded by shapes of ``7_route.odb``, on which the first route
reported none. In the layout that the reroute wrote, 27 boxes face no shape
of their net, because the reroute moved those vias. The pin access via of
``clknet_0_hclk_root_net``, for example, sits at (57.537, 80.505) um in
``7_route.odb`` and at (57.537, 80.685) um in ``7_eco.odb``, and the marker
box from (57.514, 80.469) to (57.551, 80.496) um is the gap between the old
via and the VSS rail. The incremental route had markers of the same kind
before it stopped (Metal Spacing, 90 on M1 and 160 on M2 after its first
iteration, and 246 markers in all after its second). The router's second
call in the session did not read the design again (the log has no DRT-0149
or DRT-0150 line), and from its fifth iteration to its last the count held
at 245. So the markers most likely come from the first route's wires as the
router's first call took them in, and the reroute's workers could not remove
them. This reading was not proven in the router's code.

The router's own checker (``drt::check_drc``), run alone on copies of the
two databases, reports no marker on a rule net or a rail in either. It
reports 1,211 markers of other kinds on ``7_eco.odb`` and 1,145 on
``7_route.odb`` (end-of-line keep-out, metal and corner spacing, minimum
width, on ordinary signal nets from M1 to M5), 423 of them at the same
boxes. The router in its own session reported none on ``7_route.odb``, so
these come with the check run alone on wires read back from the database and
not with the reroute. Whether the check run alone applies the tree builder's
rules at all was not tested, so its silence on the rule nets is weak
evidence beside the measured gaps.

What failed or went unchecked
-----------------------------

- Stage margins failed at placement setup, tree hold and global-route hold.
- Mutants stayed open at 25 of 30.
- The routed repair's full reroute left 245 markers of the tree builder's
  rule, which no check of sign-off's or of the project's judges. Judged
  afterwards, every gap meets the LEF's spacing and none lies at a shape
  that the rule applies to. Why the router's second call reports the first
  route's shapes was not proven.
- The markers of other kinds that the router's checker reports when run
  alone (1,211 on ``7_eco.odb``, 1,145 on ``7_route.odb``) were not judged
  one by one.
- Hold slack at FF is +0.3 ps at sign-off, on the same scan links.
