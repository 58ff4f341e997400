Run retimed-10: run signoff-10's stage databases timed with the port-path share in the placement estimate
=========================================================================================================

Run retimed-10 measures what the placement estimate of commit 4959d0f
reads on a layout that was built without it. It ran
``scripts/stage_drift/stage_drift.py --measure --sessions 3`` on run
signoff-10's stage databases and sign-off timing (build of commit
69e3e44), from a checkout of commit af0639a with that commit's
``constraints/func.sdc`` and ``flow/views.tcl``, on 2026-12-28. The sessions
time each stage database again as the stage timed itself, so only the
placement session differs from run signoff-10's: while the clocks are
ideal, each setup port budget carries 0.10 of the planned insertion delay
(50.9 ps on ``clk``, 19.7 ps on ``hclk``).

Before that, a session on run signoff-10's ``4_place.odb`` timed the worst
write-back register behind ``m_axi_wready``
(``u_write_back.m_axi_wdata[89]_reg``) at 113.2 ps with the share, against
164.1 ps without it. Its sign-off slack is 25.0 ps (28.0 ps at SS on the
sign-off path: launch from the port reference register
``u_write_back.u_skid_buffer.out_data[2]_reg`` at 517.6 ps late-derated,
capture at 454.1 ps early-derated, and 69.7 ps of hold buffers at SS ahead
of the input buffer ``input343``, which the tree and global-route stages
inserted and placement does not see).

Drift of the 500 worst setup and hold endpoints (``runs/retimed-10/stage_drift.rpt``), ps:

.. list-table::
   :header-rows: 1

   * - Stage, side
     - p99, signoff-10
     - p99, retimed-10
     - Margin at commit 4959d0f
   * - place, setup
     - 136.8
     - 85.9
     - 130
   * - place, hold
     - 32.5
     - 32.5
     - 53
   * - cts, setup
     - 54.8
     - 54.8
     - 61
   * - cts, hold
     - 9.4
     - 9.4
     - 21
   * - grt, setup
     - 25.8
     - 25.8
     - 44
   * - grt, hold
     - 14.3
     - 14.3
     - 17

The tree and global-route columns and every sign-off slack of the kept
table equal run signoff-10's, endpoint by endpoint. The check's own
verdict on this run is FAIL, as it must be: its placement session reads
-60.5 ps worst setup slack where the stage's summary read -9.6 ps, the
difference being the share on the worst path (the scan input
``scan_in[6]`` to its chain's first flop, a path with a budget), so the
session did not time as the stage did. The table is kept in
``runs/retimed-10`` and listed in ``DRIFT_RUNS`` in place of run
signoff-10's, since it is the drift of that layout under the flow's present
estimate.

What it does not show: placement built with the share repairs the port
paths further, so a new run's placement slack on them differs from these
figures. That is judged on the next full run.
