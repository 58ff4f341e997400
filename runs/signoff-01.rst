Run signoff-01: first whole sign-off run
=========================================

Run signoff-01 is ``SIGNOFF_RECORD=1 make signoff`` on a clean clone of the
repository with an empty build folder. It built the RTL of commit 30d146a to
GDS with the flow as committed, ran ``signoff run signoff/mipgen.toml`` with
every check in both modes and then the project's own checks. The clone was
taken at commit 223ffdc. While its flow ran, later commits were pulled into
it before the step that reads them: the crossing and port lists of
``signoff/mipgen.toml`` and two documents (at global route), and the fix of
the reset simulation's port connections (while sign-off ran, before that
step). No flow, constraint or RTL file changed after the clone was taken.

Flow
----

The build repeated run flow-05 exactly up to global route: the summaries of
the tree and global route stages are equal line for line. Detailed routing
took 62 minutes on 8 threads, with 31,860 markers after the first pass and
none after the last, and a peak of 37 GB. Because of that peak, two routing
runs can't share this machine's 48 GB, and a second routing run of flow-05
was stopped after its first pass (32,013 markers, 35 GB).

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Hold
     - Cells
     - Note
   * - grt
     - -20.2 ps
     - -171.1 ps
     - -0.5 ps
     - 120,186
     - global-route parasitics
   * - route
     - +85.7 ps
     - 0.0 ps
     - -76.2 ps
     - 120,186
     - the flow's own extraction, scan paths held by case analysis
   * - eco
     - \-
     - \-
     - \-
     - 120,199
     - 8 scan inputs buffered; 15 setup and 3 hold endpoints missed with ``scan_en`` free, 2 cells resized and 5 hold buffers added, 35 nets routed again with no marker left
   * - final
     - +85.7 ps
     - 0.0 ps
     - -66.3 ps
     - 120,199
     - the flow's own extraction after fill

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL mipgen (not signed off): 19 passed; failed: routing, lvs, parasitics, slack,
   clocks, electrical, sdc; open: mutants; not applicable: lock, frozen, antenna, rebuilt,
   levels, faults, record

The run passed size, structure, design, bench, crossings, equiv, coverage,
grid, placement, gatesim, macros, corners, drc, power (92.1 mW), rtl, ir,
exceptions, constrained and goals. ``lock`` was not applicable because the
clone stands alone. What failed, and the cause as far as it is known:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Cause
   * - routing, lvs, parasitics
     - one open net: ``clk``, from its M4 pin at (0.042, 51.852) um to ``delaybuf_8_clk/A``
     - not found; the router reported no marker, and the net is the only one of 120,930
   * - slack
     - setup -12.5 ps at SS on 11 endpoints; hold -25 to -28 ps on 5 to 10 endpoints in both modes
     - setup: ``m_axi_wready`` into the write-back hold register through a buffer with 60 loads; hold: scan inputs between clock branches. The routed repair stage met both on the flow's own extraction, which differs from sign-off's
   * - clocks
     - 82 ps at TT on 33 clock pins (limit 60); the reset synchronizer's second flop 66 ps from the mean arrival (limit 47)
     - one leaf net of the vertical filter; the synchronizer sits behind the ungated branch's delay buffers
   * - electrical
     - 80 (SS) to 152 (FF) pins over the 320 ps slew limit
     - long nets of high-fanout buffers; the routed repair stage repairs timing, not slew
   * - sdc
     - no ``[[timing.port]]`` budget for the scan ports' function-mode delays
     - the configuration lists none for them
   * - mutants (open)
     - 25 of 30 caught, bar 26
     - listed in ``signoff/pending`` with each survivor

Each of these, but sdc, stands in ``signoff/pending``. The rows were added
after the run, so the run itself printed FAIL rather than OPEN.

Own checks
----------

``scripts/signoff.sh`` ended ``4 passed, 3 failed``: sign-off, RC
correlation and stage margins failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome
   * - floorplan, Vt and scan targets on ``final.odb``
     - pass, 7 of 7: utilization 55.3%, SLVT 0.1% of 120,199 cells, 14,771 flops in 8 chains
   * - scan shift
     - pass: chains of 2,067 to 2,070 flops and one of 296, every bit of two random patterns right
   * - four-state reset
     - pass: ``ahb_hreadyout`` 1, ``ahb_hresp`` 0, ``irq`` 0, every AXI valid 0 and ready 1 after reset
   * - RC correlation
     - fail: capacitance on M2 +7.7%, M4 +9.0%, M5 +14.0%, M7 -7.1% (M3 +0.5%, M6 -0.8%); 64.0% of the 500 worst endpoints within 25 ps
   * - stage margins
     - fail: placement setup drift 14.3 ps and hold 10.8 ps over margins of 0; global-route hold drift 27.3 ps over 10 ps; the tree stage's drift is covered

The reset simulation first failed in this run without simulating: its
testbench named each port bit as an escaped scalar, and the final netlist
keeps whole buses. The fix was pulled into the clone before the check's step
ran, and the step passed. The flow's own extraction after routing read
+85.7 ps of setup slack where sign-off read -12.5 ps, so the routed repair
stage saw too few misses, and its hold figure (-66.3 ps) was pessimistic
against sign-off's (-27.8 ps).

The files in ``runs/signoff-01/`` are excerpts of this run's reports:
``signoff_verdicts.txt`` and ``signoff_failures.txt`` from the output of
``signoff run``, ``rc_correlation.rpt`` and ``stage_drift.rpt`` from
``make rc-correlation`` and ``make stage-drift``, and ``macro_clocks.rpt``
from the tree stage. ``runs/signoff.csv`` holds the run's figures, written
by ``signoff run --record``.

Next steps
----------

- Find why the ``clk`` port net is open after routing, and check every
  net's connectivity in the flow before the layout is written.
- Read the corrected layer RC in the flow, repair slew as well as timing in
  the routed repair stage, and time that stage on per-corner extraction.
- Raise the placement and global-route margins to cover the drift above.
- The scan ports' function-mode delays now have the AXI4 budgets in
  ``signoff/mipgen.toml``; an early run on the placed database then passed
  sdc (21 of 21 items). The whole run has not been repeated.

Restart point
-------------

No run was left going when this record was written. The clean build's
databases stay in its build folder only while the machine keeps it. Each of
the next steps changes an input of an early stage (the layer RC is read from
synthesis on, the margins from placement on), so the next run restarts from
``make place``, and the content stamps redo only the stages whose inputs
changed. Only the search for the ``clk`` open can start from this run's
``7_route.odb`` and ``7_eco.odb``. Whether the open is already in
``7_route.odb`` was not checked.
