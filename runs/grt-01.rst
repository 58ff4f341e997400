Run grt-01: scan reorder, full hold repair and the new hold margins, judged at global route
============================================================================================

Run grt-01 took run signoff-11's kept ``4_place.odb`` through the tree
stage (``flow/cts.tcl`` with the scan reorder), its repair
(``flow/cts_repair.tcl``) and global route (``flow/grt.tcl``) at commit
8a19f44 with the margin table of commit 98c61af (hold 10 ps at the tree
and 12 ps at global route, 12 and 5 ps more on tap links), on eight
threads, on 2026-12-29. Every figure of run signoff-11 comes from its own
stage logs and databases. The scan link counts are from
``scripts/scan_hold``, the slowest tree pins from a one-corner session on
each ``6_grt.odb`` with its global routes.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-11
     - grt-01
   * - hold buffers at the tree stage
     - 12,072
     - 1,717
   * - hold buffers at global route
     - 1,115
     - 699
   * - hold buffers in ``6_grt.odb``
     - 13,187
     - 2,416
   * - tree repair: endpoints under its margin, end
     - 11,245, -12.1 ps with RSZ-0064
     - 596, +10.0 ps
   * - scan links across leaves of one copy, across copies, across taps (tree stage)
     - 5,002, 0, 403
     - 790, 17, 24
   * - scan links under 0 ps at the tree stage, before its repair
     - 189
     - 1
   * - cells, standard-cell area at global route
     - 124,773, 16,344.5 um2
     - 113,984, 15,556.0 um2
   * - utilization at global route
     - 56.4%
     - 54.4%
   * - setup WNS, tree and global route
     - +20.7 ps, +43.8 ps
     - +30.8 ps, +44.2 ps
   * - hold WNS, tree and global route (after legalization)
     - -10.9 ps, +16.0 ps
     - -1.3 ps, +10.3 ps
   * - global-route overflow
     - 0
     - 0
   * - slowest tree pin at global route, SS and FF
     - 52.9 ps, 51.7 ps
     - 52.9 ps, 51.8 ps
   * - slowest register clock pin at global route, SS and FF
     - 41.1 ps, 31.1 ps
     - 37.9 ps, 28.1 ps

The tree stage's repair met its margin everywhere (+10.03 ps at
``u_tail_buffer.u_word1.u_macro/wd_in[27]``). Legalization afterwards took
the worst endpoint to -1.3 ps (``u_axi_read.input_data[182]_reg`` from
``m_axi_rdata[182]``), which global route repaired. The 24 tap links kept
+24.5 ps at the tree stage after repair. After the tree's repair, no scan
link is under 0 ps and 529 SI pins are under 15 ps.

The stage drift check on the kept tables of runs signoff-09, retimed-10 and
signoff-11 with the new margin table passes: hold p99 9.5, 5.6 and 9.1 ps
at the tree stage against 10 ps, and 11.4, 9.5 and 6.2 ps at global route
against 12 ps. The drift of this layout to sign-off is not known until it
is routed and signed off.

Not run here: detailed routing, the routed repair and sign-off. Run grt-01
used run signoff-11's placement, not the placement of commit a40344e with
the scan input buffers made first.
