Run signoff-11: the release 1.1 build with the port-path share in the placement estimate
=======================================================================================

Run signoff-11 is ``SIGNOFF_RECORD=1 make signoff`` on a clean clone of the
repository with an empty build folder, at commit 56f870d, on 2026-12-28. It
ran from synthesis to the last of the project's own checks in one pass
(20:37 to 23:31, 2 h 54 min; the sign-off step took 27 min), the clone stayed at that commit throughout, and no stage was
started again. A first start at commit 4959d0f was stopped during placement
at 20:37, because that commit still listed run signoff-10's endpoint table
in ``DRIFT_RUNS``, which the new placement estimate no longer reads the
same way (run retimed-10).

Against run signoff-10 the flow changed in three ways (commit 4959d0f):
while the clocks are ideal, the function constraints add 0.10 of the
planned insertion delay to every setup port budget (physical design guide,
Port-path share at placement); the tree-stage setup margin is 61 ps in
place of 58 ps; and the hand-off timing models are written without the
port drivers. The RTL is that of the freeze (commit 30d146a), and the
synthesized netlist is byte-identical to runs signoff-09's and -10's
(synthesis reads no constraints).

After the run, the clone was moved to commit 390dd2a, which changes the
stage-drift check (a tree-stage gate copy is timed at placement as the gate
it was copied from), ``signoff/pending``, ``DRIFT_RUNS`` and run records.
No stage of the run and no check of sign-off reads them. The stage-drift
check was run again there on the run's own stage tables, and the release
run used that commit.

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
     - -50.9 ps
     - -50.9 ps
     - -17.1 ps
     - 109,961
     - ideal clocks with the share in the port budgets, margin 130 ps; one endpoint below zero, the scan input ``scan_in[6]`` to its chain's first flop over an unbuffered 73 fF net (-9.6 ps in run signoff-10 without the share); the stage's target of -47 ps missed by that path
   * - cts
     - +20.7 ps
     - 0.0 ps
     - -10.9 ps
     - 123,641
     - 12,072 hold buffers; RSZ-0064, the SRAM inputs left short as in run signoff-10
   * - grt
     - +43.8 ps
     - 0.0 ps
     - +16.0 ps
     - 124,773
     - 0 overflow, 1,116 cells added by setup and hold repair
   * - route
     - +40.8 ps
     - 0.0 ps
     - +5.2 ps
     - 124,773
     - 0 violations left by the router
   * - eco
     - +40.8 ps
     - 0.0 ps
     - +5.2 ps
     - 124,773
     - nothing to mend on the extraction, 0 Vt swaps (``eco.txt``)

Sign-off
--------

``make signoff`` at commit 56f870d: SIGNOFF OPEN, 26 checks passed, open:
mutants (``signoff_verdicts.txt``). ``signoff run signoff/mipgen.toml
--release`` on the same build at commit 390dd2a, with its own ``--out``:
SIGNOFF FAIL, 27 checks passed (the comparison with ``runs/signoff.csv``,
19 of 19, included), mutants failed as an open item does at a release
(``release_verdicts.txt``). The rtl check passed 7 of 7, so the
two ``tool:`` rows for it had nothing under them and were removed at
commit 390dd2a. A probe on run signoff-10's build showed why the check
failed there: its pairing of the clock gate copies that clock SRAMs is a
seeded random search, and on run signoff-10's netlist (structurally the
same as run signoff-09's, apart from 58 flops under other column copies of
the same gates and one swap of like pins) it passed with ``--seed 1`` and
failed with the default seed. Whether it passes on a later layout at the
default seed is therefore not settled by this run.

Figures (``build/signoff/mipgen/report.json``): setup +40.8 ps at SS, hold
+5.2 ps at FF, register clock slew 35.2 ps at TT, port skew 16.4 ps, worst
slew 275.9 ps at SS (limit 320 ps), static IR drop 1.97%, power 89.6 mW,
124,773 placed cells, 56.8% utilization, 0 router violations and DRC,
LVS and routing passed. Mutants: 25 of 30 (83.3%, bar 85%), control 18 of
20, the same five survivors; the set-aside analysis stopped as before.

Own checks
----------

``own_checks.txt`` holds the verdict lines. Floorplan, scan shift (14,771
flops in 8 chains), four-state reset, clock slew at every pin (57.1 ps at
SS, 55.3 ps at TT, 56.4 ps at FF, the worst a leaf buffer input; registers
42.2 ps at SS), RC correlation (every layer within 2.2%, M7 +0.5% on
1,099 um; 495 of 500 global-route slacks within 25 ps) and views read-back
at SS, TT and FF passed.

The stage-drift check failed in the run: sign-off's 500 worst setup
endpoints included ``u_fetch.u_clock_gate.u_icg_column6/ENA``, a copy of
the gate that the tree stage makes (``flow/clock_trunk.tcl``), which has
no placement endpoint. At commit 390dd2a the check times such a pin at the
gate it was copied from, whose enable is the same net, and lists it; a
copy without its original still fails (``make test-stage-drift``, 25 of
25). Run again on this run's tables, it passes (``stage_drift.rpt``):

.. list-table::
   :header-rows: 1

   * - Stage, side
     - p99, signoff-10
     - p99, signoff-11
     - Margin
   * - place, setup
     - 136.8 ps
     - 87.1 ps
     - 130 ps
   * - place, hold
     - 32.5 ps
     - 32.9 ps
     - 53 ps
   * - cts, setup
     - 54.8 ps
     - 38.4 ps
     - 61 ps
   * - cts, hold
     - 9.4 ps
     - 6.9 ps
     - 21 ps
   * - grt, setup
     - 25.8 ps
     - 17.8 ps
     - 44 ps
   * - grt, hold
     - 14.3 ps
     - 11.0 ps
     - 17 ps

One endpoint drifts beyond a margin: the gate copy above at placement,
136.4 ps (209.2 ps on the ideal clock, 72.8 ps at sign-off), a gating check
timed against an ideal clock, as the horizontal filter's gate was in runs
signoff-05 and -06.

The setup slack at sign-off rose from +19.4 to +40.8 ps. The worst setup
endpoint is now ``u_fetch.g_unpack[1].u_unpack_texel._c2347_`` (40.8 ps),
then ``u_axi_read.read_idle_reg`` (41.6 ps) and the write-back registers
behind ``m_axi_wready`` from 43.8 ps (``w_hold_data[0][227]_reg``), where
run signoff-10's worst of them read 25.0 ps; placement repaired those port
paths for the share. The 500 worst setup endpoints lie between 40.8 and
87.2 ps. Why the tree stage ended at +20.7 ps where run signoff-10's ended
at +31.4 ps with a smaller margin was not analysed.

Files
-----

``runs/signoff-11``: ``setup_SS.rpt`` and ``hold_FF.rpt`` (sign-off's
paths), ``stage_drift.rpt``, ``stage_endpoints.tsv`` (kept with
``--keep``), ``rc_correlation.rpt``, ``clock_slew.txt``, ``eco.txt``,
``macro_clocks.rpt``, ``clock_balance.rpt``, ``views_check.txt``,
``own_checks.txt``, ``signoff_verdicts.txt`` and ``release_verdicts.txt``.
``runs/signoff-11.png`` is the layout before fill.
