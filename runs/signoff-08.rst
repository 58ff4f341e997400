Run signoff-08: sign-off run of the hand-off flow
=================================================

Run signoff-08 is ``SIGNOFF_RECORD=1 make signoff`` on a clean clone of the
repository with an empty build folder, taken at commit 0223ba5. It ran from
synthesis to the last of the project's own checks in one pass (21:25 to
00:08, 2 h 43 min), and no stage was started again. The clone was moved on once, to
commit 70a6ee1, at 22:22 during detailed routing. Between the two commits
only documents, run records, the views read-back guide, a Liberty reading
script and the RC correlation check's split session
(``scripts/rc_correlation/layer_caps.tcl``) changed. No stage of the flow
reads any of them, and the sign-off step and the own checks read the files
of 70a6ee1.

Against run signoff-07 the flow changed in three ways: the stage margins
(setup 110, 53 and 40 ps at place, cts and grt, from the endpoint drift of
runs signoff-04 to -07), the routed repair that buffers a net over a limit
(run eco-02), and the hand-off views (Liberty at SS, TT and FF, one SDC for
each mode). The RTL is that of the freeze (commit 30d146a).

Flow
----

Placement, repairing setup to 110 ps with ideal clocks, ended at -0.6 ps
(-9.6 ps at 87 ps in run signoff-07), with 2 um2 more cell area and 1.0% of
the cells in SLVT (0.2%). The tree stage put the entry buffers at the clock
pins, sized the nine gates and added five buffers for 14 far registers on
seven slow leaf nets. Its repair inserted 8,472 hold buffers, and global
routing 501 more (9,752 and 525 in run signoff-07). Global routing left no
overflow. Detailed routing took 52 minutes on 8 threads with a peak of
36.3 GB and left no marker. On the flow's extraction of the routed layout
no endpoint missed and no pin was over a limit, so the routed repair
changed nothing.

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
     - ideal clocks
   * - cts
     - +46.2 ps
     - 0.0 ps
     - +2.2 ps
     - 119,635
     - 8,472 hold buffers
   * - grt
     - +30.9 ps
     - 0.0 ps
     - +12.5 ps
     - 120,146
     - 0 overflow, 501 hold buffers
   * - route
     - +13.9 ps
     - 0.0 ps
     - +5.5 ps
     - 120,146
     - 0 markers, no pin over a limit
   * - final
     - +13.9 ps
     - 0.0 ps
     - +5.5 ps
     - 120,146
     - routed repair: nothing to mend

Sign-off
--------

Sign-off gave SIGNOFF OPEN: 26 checks passed and mutants stayed open, with
the reason listed in ``signoff/pending``. No check failed. The
``runs/signoff-08/`` folder holds the excerpts.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 685 s
   PASS  slack        39 of 39 items passed, 691 s
   PASS  clocks       16 of 16 items passed, 1323 s
   OPEN  mutants      1 of 2 items passed, 297 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   SIGNOFF OPEN mipgen (not signed off): 26 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-07
     - signoff-08
   * - Setup slack, SS
     - +9.1 ps
     - +13.1 ps
   * - Hold slack, FF
     - +5.8 ps
     - +5.5 ps
   * - Clock slew at register clock pins, TT (limit 60 ps)
     - 52.5 ps
     - 57.6 ps
   * - Port skew, ``clk`` at SS (limit 47.15 ps)
     - 38.3 ps
     - 24.0 ps
   * - Slew at every pin (limit 320 ps)
     - 337.6 ps, 16 pins over at SS
     - 271 ps at SS
   * - Static IR drop (limit 2.5%)
     - 1.97%
     - 1.97%
   * - Power at the workload
     - 88.8 mW
     - 88.8 mW
   * - Cells, placed and routed
     - 121,440
     - 120,146
   * - Cell area
     - 16,068 um2
     - 15,976 um2
   * - Utilization, routed
     - 56.1%
     - 55.8%
   * - Mutants, all and control
     - 25 of 30, 18 of 20
     - 25 of 30, 18 of 20

The register clock slew rose from 52.5 to 57.6 ps at TT, 2.4 ps under the
limit, on ``coarse_sign_q_reg`` of the third filter channel. The tree is
built as in run signoff-07, so the rise comes with the different repair of
the larger margins, and it was not traced further.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan, Vt and scan targets on the final layout
     - pass (die 406.08 x 101.52 um, SLVT 1.3%, 14,771 scan flops in 8 chains)
   * - Scan shift through all 8 chains
     - pass
   * - Four-state reset simulation
     - pass
   * - Hand-off views read back (SS, TT and FF)
     - pass, 0 misses, 6 notes
   * - Clock tree slew at every pin (60 ps)
     - fails in both modes at every corner: 50 to 66 pins over, the worst 122.3 ps at FF and 117.3 ps at SS at leaf and macro buffer inputs; register clock pins 64.1 ps at SS, 57.6 ps at TT
   * - RC correlation, capacitance on M2 to M7 (5%)
     - fails on M7: -6.7% on 1,024 um; M2 to M6 within 2.4%
   * - RC correlation, global-route slack (95% within 25 ps)
     - pass: 500 of 500 within 25 ps, median -0.7 ps
   * - RC correlation, split extraction
     - fails: two nets of 120,825 off by more than 5% and 0.05 fF, totals within 0.001%
   * - Stage margins
     - fails at placement setup: p99 117.2 ps against 110 ps; tree and global-route setup (51.2 and 37.0 ps against 53 and 40 ps) and every hold drift covered

The margins from runs signoff-04 to -07 covered the tree and global-route
drift of this run, where run signoff-07 exceeded all three setup margins.
At placement the judged endpoints are again the write-back registers
behind ``m_axi_wready``. Placement has ideal clocks and cannot see the
latency that the tree later puts between the port reference register that
their input budget counts from and the write-back branch. In sign-off's
timing at SS the budget counts from 472.2 ps
(``u_encode.u_skid_buffer.skid_data[11]_reg``, late) and
``u_write_back.m_axi_wstrb[23]_reg`` is clocked at 428.1 ps (early), 44.1 ps
apart. That is about half of the median drift of 95.9 ps of the 500 judged
endpoints. The rest lies in the data path from ``m_axi_wready`` (415 ps at
sign-off), whose estimate at placement was not analysed.

M7 carries 1,024 um of signal wire, 0.16% of the total. Its extracted
capacitance per um rose from 0.1638 to 0.1720 fF/um between the two runs,
as the fit's known limit expects when the share of M7 wire beside another
net moves. The split extraction now leaves out the wires that sign-off's
extraction drops where it closes a wire loop (27 wire segments and 15 vias,
0.80 fF in this run), but it keeps the coupling of neighbouring nets to
those wires. That is the suspected cause of the two nets here, and it was
not shown.

Release run
-----------

After the sign-off step, ``signoff run signoff/mipgen.toml --release`` ran on
the same build with an output folder of its own (23:59 to 00:43, beside the
project's own checks). It gave SIGNOFF FAIL: 27 checks passed, including
the comparison of the figures with ``runs/signoff.csv``, and the mutants
failed, since at a release an open item fails. The excerpt is in
``runs/signoff-08/release_verdicts.txt``.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 377 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL mipgen (not signed off): 27 passed; failed: mutants

Sign-off on the final commit
----------------------------

The pending rows were then rewritten with this run's figures, and sign-off
reads them. ``signoff run signoff/mipgen.toml`` ran again on the same build
from commit aeca62d, whose flow files equal 0223ba5's, with an output folder
of its own (00:43 to 01:23). It gave SIGNOFF OPEN: 27 checks passed,
including the comparison with ``runs/signoff.csv``, and the mutants stayed
open with the same 25 of 30. The excerpt is in
``runs/signoff-08/signoff_verdicts_aeca62d.txt``.

What failed or went unchecked
-----------------------------

- Mutants stayed open at 25 of 30 against a bar of 26, so sign-off gave
  SIGNOFF OPEN and the release run SIGNOFF FAIL.
- The clock tree slew check, the RC correlation check (M7 and the split
  item) and the stage margin at placement failed.
- The rise of the register clock slew to 57.6 ps was not traced.
- ``make test-rc-correlation`` on this run's tables passed 9 of 11 cases.
  The two cases that expect a pass from exact layer values (``layers_exact``
  and ``m3_plus_4``) fail, because they are built on this run's tables,
  which carry the two nets of the split item. On run signoff-07's tables,
  with the split fix, the test passed 11 of 11.
- The routed repair had nothing to mend, so this run did not exercise its
  buffering and incremental routing. Run eco-02 did, on run signoff-07's
  build.
