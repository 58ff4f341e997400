Run signoff-10: the release 1.1 build
=====================================

Run signoff-10 is ``SIGNOFF_RECORD=1 make signoff`` on a clean clone of the
repository with an empty build folder, at commit 69e3e44, on 2026-12-28. It
ran from synthesis to the last of the project's own checks in one pass
(15:06 to 18:07, 3 h 1 min), the clone stayed at that commit throughout, and
no stage was started again. A first start at commit 3b7f325 (tree hold
margin 23 ps) was stopped during placement at 15:05, when run margins-01
showed that margin's hold repair leaving the SRAM inputs short.

Against run signoff-09 the flow changed in two ways: the stage margins
(setup 130, 58 and 44 ps and hold 53, 21 and 17 ps at place, cts and grt;
physical design guide, Stage margins) and the tree stage's sizing step,
which now reads the slews again after each round (commit b62c1b7). The RTL
is that of the freeze (commit 30d146a), and the synthesized netlist is
byte-identical to run signoff-09's.

After the run, the clone was moved to commit d7ac82e, which changes only
``signoff/pending``, documents, run records, CI and the new own check
``scripts/rtl_chain`` (no stage or check of the run reads them), for
``make rtl-chain`` and the release run.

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
     - -9.6 ps
     - -9.6 ps
     - -17.0 ps
     - 109,959
     - ideal clocks, margin 130 ps, within the target of -47 ps
   * - cts
     - +31.4 ps
     - 0.0 ps
     - -17.1 ps
     - 123,604
     - 12,049 hold buffers for 11,189 endpoints under 21 ps; RSZ-0064, the tail buffer's SRAM inputs left short
   * - grt
     - +24.9 ps
     - 0.0 ps
     - +8.2 ps
     - 124,584
     - 0 overflow, 964 hold buffers, hold margin met in the repair
   * - route
     - +20.7 ps
     - 0.0 ps
     - +5.0 ps
     - 124,584
     - 0 markers, 60 min on 8 threads, peak 36.3 GB
   * - final
     - +20.7 ps
     - 0.0 ps
     - +5.0 ps
     - 124,584
     - routed repair: nothing to mend, no swap

The tree stage sized 19 buffers in its first round and none in the second,
and its slowest tree pin read 46.0 ps. At global route (the tree judge of
run tree-01, SS) the slowest tree pin read 50.6 ps, the mean ``clk``
register arrival 507.5 ps without derating (486.8 to 536.8 ps, spread
49.9 ps) against the planned 509 ps, and ``hclk`` 196.5 ps. The grt
summary's worst hold (+8.2 ps at FF) is an input port path
(``m_axi_rdata[177]`` to ``u_axi_read.input_data[177]_reg``) read after the
repair; the repair's own table ended at its margin, as in runs signoff-08
and -09 (12.5 and 13.7 ps against 14 ps).

Sign-off
--------

Sign-off (signoff 1.6d) gave SIGNOFF FAIL: 25 checks passed, mutants stayed
open, and the rtl check failed on two items, registers (414 of 14,797 next
states reported as different) and macros (the clock inputs of 9 macros).
The excerpt is in ``runs/signoff-10/signoff_verdicts.txt``.

The rtl check found no partner for 17 registers of the RTL and 184 of the
final netlist, among them ``u_axi_read.beat_count[0]`` to ``[3]``, which
carry that name on both sides, and the four clock gate copies
``u_line_buffer.u_clock_gate.u_icg_column1`` to ``3`` and
``u_tail_buffer.u_clock_gate.u_icg_column4``, which it took for registers.
The macros that it reports are those behind these four copies, and the
registers that it reports lie downstream of them or of the unpaired
registers. In the same run, the equiv check proved all 14,779 registers,
all 892 macro inputs and all 425 outputs of the final netlist equal to the
synthesized netlist, and the rtl check itself proved all 425 outputs and
every register's clock and reset equal to the RTL. The synthesized netlist
is byte-identical to run signoff-09's, whose final netlist passed both rtl
(7 of 7) and equiv, with the same clock gate copies. A second run of the
rtl check alone on this build (``--only rtl``, own output folder) failed
the same way, and the same on run signoff-09's build passed. Why the
pairing fails on this netlist was not found; the two layouts differ in
their placement, tree and global-route repairs. The rows
``mipgen:rtl:registers`` and ``mipgen:rtl:macros`` in ``signoff/pending``
start with ``tool:``, and ``make rtl-chain`` stands in: it passes when this
run's equiv check passed in full and its synthesized netlist equals the
reference run's, whose final netlist passed rtl and equiv (run
signoff-09). It passed on this build.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-08
     - signoff-09
     - signoff-10
   * - Setup slack, SS
     - +13.1 ps
     - +10.1 ps
     - +19.4 ps
   * - Hold slack, FF
     - +5.5 ps
     - +0.3 ps
     - +5.0 ps
   * - Clock slew at register clock pins, TT (limit 60 ps)
     - 57.6 ps
     - 34.4 ps
     - 36.6 ps
   * - Port skew, ``clk`` at SS (limit 47.15 ps)
     - 24.0 ps
     - 18.0 ps
     - 17.6 ps
   * - Slew at every pin (limit 320 ps)
     - 271 ps
     - -
     - 268 ps at SS
   * - Static IR drop (limit 2.5%)
     - 1.97%
     - 1.97%
     - 2.02%
   * - Power at the workload
     - 88.8 mW
     - 89.3 mW
     - 89.6 mW
   * - Cells, placed and routed
     - 120,146
     - 120,301
     - 124,584
   * - Cell area
     - 15,976 um2
     - 16,014 um2
     - 16,327 um2
   * - Utilization, routed
     - 55.8%
     - 55.6%
     - 56.4%
   * - Mutants, all and control
     - 25 of 30, 18 of 20
     - 25 of 30, 18 of 20
     - 25 of 30, 18 of 20

The five worst setup paths at SS and hold paths at FF of each path group,
as sign-off reports them, are in ``runs/signoff-10/setup_SS.rpt`` and
``runs/signoff-10/hold_FF.rpt``. The worst setup path of ``clk`` runs from
``m_axi_wready`` to ``u_write_back.w_hold_strobe[0][10]_reg`` (+19.4 ps).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan, Vt and scan targets on the final layout
     - pass (die 406.08 x 101.52 um, 56.4% routed, SLVT 1.3%, 14,771 scan flops in 8 chains)
   * - Scan shift through all 8 chains, four-state reset simulation
     - pass
   * - Clock tree slew at every pin (60 ps)
     - pass in both modes at SS, TT and FF: slowest input 57.2 ps at SS and 56.6 ps at FF (``clkbuf_leaf_2_u_hfilter...clk_column4/A``), output 49.4 ps, register 41.0 ps, macro 38.0 ps, port 36.4 ps (SS)
   * - RC correlation
     - pass: M2 to M7 within 3.5% (M7 -3.5% on 1,278 um, the global route's predicted value 0.1684 against 0.1746 fF/um extracted), split extraction 0 nets off, slack 500 of 500 within 25 ps
   * - Stage margins
     - fails at placement setup: p99 136.8 ps against 130 ps; tree and global-route setup (54.8 and 25.8 ps against 58 and 44 ps) and every hold drift (32.5, 9.4 and 14.3 ps against 53, 21 and 17 ps) covered
   * - Hand-off views read back (SS, TT and FF)
     - pass, 0 misses, 4 notes
   * - Equivalence chain (``make rtl-chain``, at commit d7ac82e)
     - pass

The placement setup endpoints beyond 130 ps are 24 write-back registers
behind ``m_axi_wready`` (``m_axi_wdata[89]_reg`` by 139.0 ps: 164.1 ps at
placement, 25.0 ps at sign-off). Their placement slack stayed about that of
run signoff-09 (167.0 ps for its worst) while their sign-off slack fell
(44.8 ps there), and the median drift of the 500 judged endpoints rose from
87.8 to 109.3 ps. Of the drift, 51 ps is the derived port-path share; why
the rest rose was not analysed. The hold endpoint that drifted furthest is
a line buffer SRAM input (``u_line_buffer.u_slot1_odd.u_macro/wd_in[48]``,
31.2 ps at the tree stage), which global route repaired with its 10 ps of
extra SRAM margin; the credit queue scan links that set the hold margins in
run signoff-09 drifted less here.

Release run
-----------

``signoff run signoff/mipgen.toml --release`` ran on the same build at
commit d7ac82e with an output folder of its own (18:10 to 18:51). It gave
SIGNOFF FAIL: 26 checks passed, including the comparison of the figures
with ``runs/signoff.csv`` (19 of 19), and mutants and rtl failed, since at a
release an open item fails. The rtl check failed there in the same way. The
excerpt is in ``runs/signoff-10/release_verdicts.txt``.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 323 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   FAIL  rtl          4 of 6 items passed, 964 s
           fail registers: 414 of 14797 registers' next states differ from the RTL
           fail macros: 9 of 892 macro inputs differ from the RTL
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL mipgen (not signed off): 26 passed; failed: mutants, rtl

Sign-off with the landing pending rows
--------------------------------------

``signoff run signoff/mipgen.toml`` ran again on the same build at commit
d7ac82e, with the pending rows that land and an output folder of its own
(18:52 to 19:31). It gave SIGNOFF OPEN: 26 checks passed, including the
comparison with ``runs/signoff.csv``, and mutants and rtl stayed open under
their ``tool:`` rows. The excerpt is in
``runs/signoff-10/signoff_verdicts_d7ac82e.txt``.

What failed or went unchecked
-----------------------------

- Sign-off's rtl check failed on registers and macros, a pairing failure
  on a netlist that its equiv check proves equal to the synthesized one;
  its cause was not found. ``make rtl-chain`` stands in.
- Mutants stayed open at 25 of 30 against a bar of 26.
- The stage margin at placement setup failed (136.8 ps against 130 ps).
- The tree stage's hold repair stopped with RSZ-0064 with the tail buffer's
  SRAM inputs short; global route repaired them. Its cause was not
  analysed.
- The routed repair had nothing to mend, so this run did not exercise its
  buffering branch. Run signoff-09 did, and left 245 non-default-rule
  spacing markers that no check judges.
