Run signoff-12: the release 1.2 build, with hold buffering cut at its causes
============================================================================

Run signoff-12 is ``SIGNOFF_RECORD=1 make signoff`` on a clean clone of the
repository with an empty build folder, at commit fd8bd94, started on
2026-12-29. It ran from synthesis to the last of the project's own checks
in one pass (22:07 to 01:03, 2 h 56 min; detailed routing took 55 min at a
35.5 GB peak, and the sign-off step 32 min), and no stage was started
again.

Against run signoff-11 (commit 56f870d) the flow changed in four ways. The
scan input buffers are made before the other ports are buffered, so that
``repair_design`` buffers their nets, and each chain begins at its end
nearer its scan input (commit a40344e). The chains are reordered along the
built tree before the tree stage's hold repair (``flow/scan_reorder.tcl``,
commit c567e66). Both hold repairs run every sweep, and scan links whose
flops hang under two trunk taps keep 12 ps more hold margin at the tree
stage and 5 ps more at global route (commit 8a19f44). The hold margins are
10 ps at the tree stage and 12 ps at global route, in place of 21 and
17 ps (commit 98c61af). The RTL is that of the freeze (commit 30d146a).

After the run the clone was moved to commit c59648a, which adds this run's
records, removes the two pending rows that nothing failed under and adds
the run to ``DRIFT_RUNS``. No stage of the run reads those files. The
release run and the stage-drift check with the new ``DRIFT_RUNS`` ran there
on this build.

Flow
----

The reorder left 24 scan links across trunk taps and 802 across leaves, from
411 and 4,881 (``scan_reorder:`` lines of the run's log), and shortened the
chains from 32,640 to 27,426 um.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Hold
     - Cells
     - Hold buffers
     - Cell area
     - Note
   * - place
     - +101.0 ps
     - 0.0 ps
     - -15.6 ps
     - 110,052
     - 0
     - 15,070.6 um2
     - target of -47 ps met (-50.9 ps in run signoff-11, on ``scan_in[6]``)
   * - cts
     - +35.8 ps
     - 0.0 ps
     - +5.8 ps
     - 113,451
     - 1,802
     - 15,509.5 um2
     - no RSZ-0064; 12,072 hold buffers in run signoff-11
   * - grt
     - +52.1 ps
     - 0.0 ps
     - +1.6 ps
     - 114,128
     - 2,469
     - 15,560.3 um2
     - 0 overflow; the repairs added 667 hold buffers and 10 other buffers
   * - route
     - +44.6 ps
     - 0.0 ps
     - +8.1 ps
     - 114,128
     - 2,469
     - 15,560.3 um2
     - 0 violations left by the router
   * - eco
     - +44.6 ps
     - 0.0 ps
     - +8.1 ps
     - 114,128
     - 2,469
     - 15,560.3 um2
     - nothing to mend on the extraction, 0 Vt swaps (``eco.txt``)

Sign-off
--------

``make signoff`` at commit fd8bd94: SIGNOFF OPEN, 26 checks passed, open:
mutants (``signoff_verdicts.txt``). The goals check passed 5 of 5 items,
with the standard-cell area at 15,560 um2 against 15,900 um2. ``signoff run
signoff/mipgen.toml --release`` on the same build at commit c59648a, with
its own ``--out``: SIGNOFF FAIL, 27 checks passed (the comparison with
``runs/signoff.csv``, 19 of 19, included), mutants failed as an open item
does at a release (``release_verdicts.txt``). ``make stage-drift`` at that
commit, with this run in ``DRIFT_RUNS``, passed.

.. list-table::
   :header-rows: 1

   * - Figure (``report.json``)
     - Run signoff-11
     - Run signoff-12
   * - Setup slack, SS
     - +40.8 ps
     - +44.5 ps
   * - Hold slack, FF
     - +5.2 ps
     - +8.1 ps
   * - Clock slew at register clock pins, TT
     - 35.2 ps
     - 34.2 ps
   * - Port skew, ``clk`` at SS
     - 16.4 ps
     - 14.7 ps
   * - Worst slew at any pin, SS
     - 275.9 ps
     - 282.9 ps
   * - Static IR drop
     - 1.97%
     - 1.97%
   * - Power at the workload, TT
     - 89.59 mW
     - 88.94 mW
   * - Placed cells
     - 124,773
     - 114,128
   * - Standard-cell area
     - 16,344.5 um2
     - 15,560.3 um2
   * - Utilization
     - 56.8%
     - 54.8%
   * - Routed wire
     - 642,147 um
     - 633,004 um

Power fell by 0.65 mW. The hold buffers take 0.117 mW in place of
0.707 mW, and the clock tree 10.304 mW in place of 10.379 mW
(``power_breakdown.txt``; physical design guide, Power by unit and group).

Mutants: 25 of 30 (83.3%, bar 85%), control 18 of 20, the same five
survivors. The set-aside analysis of survivors 16 and 23 stopped under its
CPU limit as before, here and in ``signoff run --only mutants`` at the same
commit.

Own checks
----------

``own_checks.txt`` holds the verdict lines. All ten steps of
``scripts/signoff.sh`` passed: floorplan, scan shift (14,771 flops in 8
chains, on the reordered netlist), four-state reset, clock slew at every pin
(54.0 ps at SS, 52.0 ps at TT, 52.6 ps at FF, the worst a leaf buffer
input; registers 40.5 ps at SS), RC correlation (every layer within 3.8%,
M7 -3.8% on 1,054 um; 500 of 500 global-route slacks within 25 ps), stage
margins, views read-back at SS, TT and FF, and the power split (88.882 mW,
0.06% below sign-off's figure).

The stage-drift check passed on the run's own tables with the margins that
built it (``stage_drift.rpt``):

.. list-table::
   :header-rows: 1

   * - Stage, side
     - p99, signoff-11
     - p99, signoff-12
     - Margin
   * - place setup
     - 87.1 ps
     - 78.9 ps
     - 130 ps
   * - place hold
     - 32.9 ps
     - 29.7 ps
     - 53 ps
   * - cts setup
     - 38.4 ps
     - 47.9 ps
     - 61 ps
   * - cts hold
     - 9.1 ps (127 counted, 373 short)
     - 4.9 ps (499 counted, 1 short)
     - 10 ps
   * - grt setup
     - 17.8 ps
     - 15.1 ps
     - 44 ps
   * - grt hold
     - 6.2 ps (485, 15)
     - 4.3 ps (494, 6)
     - 12 ps

Run signoff-11 was built at hold margins of 21 and 17 ps, so its column is
judged against those in its own record. With this run's drift the largest
p99 of the four runs stays 9.5 and 11.4 ps (run signoff-09), so the
margins stay at 10 and 12 ps. Three endpoints drift beyond a margin and are
listed, not judged: the tree-stage gate copy ``u_icg_column6/ENA`` at
placement (187.6 ps, timed as its original), and the scan input
``u_write_back.m_axi_awaddr[28]_reg/SI`` at placement (89.3 ps) and at the
tree stage (32.1 ps), which ends at +11.9 ps at sign-off.

Not checked
-----------

The set-aside analysis of the two mutants did not finish (pending row). The
stage-drift check judges only the 500 worst endpoints of each side at
sign-off.
