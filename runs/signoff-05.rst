Run signoff-05: fifth whole sign-off run
========================================

Run signoff-05 is ``SIGNOFF_RECORD=1 make signoff`` on a clean clone of the
repository with an empty build folder, taken at commit 85354f4. It ran from
synthesis to the last of the project's own checks in one pass, in 3 h 29 min
(02:53 to 06:22), and no stage was started again. The clone was not moved
while the flow and the sign-off step ran. After the sign-off step had ended,
while the project's own checks were still running, the clone was moved on to
commit f4da27d (the physical design guide, the README and the clock slew
rows of ``signoff/pending``), none of which an own check reads.

It is the first run whose routed repair stage holds the registers on port
paths near their clock's mean arrival by Vt swaps (see the physical design
guide, "Clock plan"), after run signoff-04 failed port skew at SS by
0.15 ps. The RTL is that of the freeze (commit 30d146a).

Flow
----

Placement gave the same figures as run signoff-04; the tree stage did not.
Of what those stages read, only the per-layer RC that run signoff-04's
correlation wrote changed in value (``flow/checks.tcl`` and
``flow/settings.tcl`` gained procedures and settings that only the routed
repair uses); which difference moved the tree stage was not looked into.
Global routing left no overflow. Detailed routing took 72 minutes on 8
threads (56 in run signoff-04) with a peak of 36.3 GB and left no marker.
On the flow's extraction of the routed layout, two outputs missed setup
(``m_axi_wvalid`` by 29.3 ps and ``m_axi_rready``), both on paths from the
second reset synchronizer flop. The routed repair mended them with five Vt
swaps on those paths, and swapped the leaf buffer
``clkbuf_leaf_1_u_line_buffer.gated_clk`` to SLVT for the port register
``u_line_buffer.captured[0]_reg``, the same register as in run
signoff-04: the flow's figure fell from +56.3 ps to +43.8 ps, still 1.6 ps
beyond the flow's target of 42.2 ps since that buffer has no faster Vt, and
the stage logged it as such (sign-off's limit is 47.15 ps). No cell was
added and no net was routed again.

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
     - -9.3 ps
     - -18.4 ps
     - +2.2 ps
     - 119,123
     - 8,203 hold buffers
   * - grt
     - +1.0 ps
     - 0.0 ps
     - +7.7 ps
     - 119,478
     - no overflow; 353 cells added
   * - route
     - -29.3 ps
     - -55.9 ps
     - +0.8 ps
     - 119,478
     - 0 router markers
   * - final
     - +10.8 ps
     - 0.0 ps
     - +0.8 ps
     - 119,478
     - after 6 Vt swaps in the routed repair

Excerpts: ``runs/signoff-05/eco.txt``. The layout picture
``runs/signoff-05.png`` shows the routed layout before fill.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL mipgen (not signed off): 25 passed; failed: clocks; open: mutants;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Port skew, which failed in run signoff-04, passes at every corner in both
modes: 40.5 ps at most against 47.15 ps. The clocks check fails on clock
slew instead, an item that was not on the pending list: the clock pins of
both reset synchronizer flops, ``u_reset_sync.u_first`` and ``u_second``,
have 81.95 ps at TT against 60 ps, in both modes (the next pin has 58.3 ps).
Run signoff-04 read 58.0 ps at the same pin.

The cause is in the tree. The leaf net ``clknet_1_1__leaf_clk_regs``, driven
by the BUFx24 ``clkbuf_1_1__f_clk_regs`` at (64.7, 83.4) um, joins those two
flops at the west edge (x 2.5 to 3.3 um, y 49 um) with six clock-domain
crossing flops at x 90 to 94 um, about 90 um apart, although the tree stage
asks the builder for clusters of at most 40 um. The net's driver and sinks
stand where they stood in run signoff-04 (one sink 0.2 um apart), so the
difference lies in its wires, which were not compared between the runs. The
flow's extraction reads 84.9 ps of slew at SS at ``u_second/CLK`` after 27.5 ps of
wire. The two worst setup endpoints at sign-off, ``m_axi_rready`` (+10.7
ps) and ``m_axi_wvalid`` (+13.9 ps), start at ``u_second``; for them the
global-route estimate was 38 to 42 ps optimistic, and how much of that lies
in the clock leaf was not measured. The flow measures no clock-pin slew, and a wire can't be mended
in the routed repair without routing again. The item now stands in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-04
     - signoff-05
   * - setup, SS
     - +13.8 ps
     - +10.7 ps
   * - hold, FF
     - +1.0 ps
     - +0.8 ps
   * - clock slew, TT
     - 58.0 ps
     - 81.95 ps (fails)
   * - port skew, ``clk``
     - 47.3 ps at SS (fails)
     - 40.5 ps
   * - IR drop
     - 2.04%
     - 2.16%
   * - power
     - 91.9 mW
     - 91.8 mW
   * - router markers after the last route
     - 0
     - 0
   * - cells
     - 119,472
     - 119,478

Excerpts: ``runs/signoff-05/signoff_verdicts.txt``. Figures of the sign-off
step are in ``runs/signoff.csv`` (written by ``--record``).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome
   * - floorplan, Vt and scan targets on ``final.odb``
     - pass: utilization 55.0%, SLVT 0.2% of 119,478 cells
   * - scan shift
     - pass: 14,771 flops in 8 chains, no wrong or unknown bit
   * - four-state reset simulation
     - pass: every control output known after reset
   * - RC correlation
     - fails: M2 to M6 within 2.5%, M7 -6.3% on its 1,267 um of wire; 491 of the 500 worst setup endpoints (98.2%) within 25 ps, median -1.3 ps; split extraction within 0.001% with no net off
   * - stage margins
     - pass: setup drift -11.6, -20.0 and -9.7 ps at place, cts and grt; hold drift -18.6, 1.4 and 6.9 ps

``make signoff`` therefore ended with "5 passed, 2 failed": the sign-off
step and RC correlation.

The RC correlation's slack comparison and split extraction now pass; only
M7's capacitance fails. M7 carries about 1,000 um of wire in these runs, and
its extracted capacitance per um has moved from run to run (0.1568 fF/um in
run signoff-04, 0.1674 in this one), so the value that each run writes for
the next one misses by the next run's change. Why it moves was not
analysed. The run wrote new per-layer values to
``scripts/rc_correlation/layer_rc.tcl`` (M7 0.1674 fF/um, M6 0.1753, the
rest within 0.6% of the old), which are committed with this record.
Excerpts: ``rc_correlation.rpt`` and ``stage_drift.rpt`` in
``runs/signoff-05/``.

Not checked
-----------

Sign-off's drc deck drew 91 of the die's 451 windows. The cause of DRT-1231
inside the router is still not known, so a routed repair that adds cells
still falls back to routing every net again; this run needed none. Why
detailed routing took 16 minutes longer than in run signoff-04 was not
looked into.

After the run, ``signoff run signoff/mipgen.toml`` was run once more, with
every check, on the same layout and with the pending list of commit
f4da27d, to its own ``--out`` folder and without ``--record``. It ended
``SIGNOFF OPEN mipgen (not signed off): 26 passed; open: mutants, clocks``,
so the pending list covers every item that fails and holds no row without
a failure under it. The verdict of run signoff-05 stays the FAIL above.

A probe of a mend for the clock slew miss
-----------------------------------------

The tree stage was run again as a probe, from this run's ``4_place.odb``
through ``cts``, ``cts_repair`` and ``grt`` (not committed), with one added
step after the tree builder: on each clock net, the register clock pins
(clock gates and buffers aside) more than 40 um from the net's driver were
grouped, each group within 40 um of its farthest pin, and each group got a
``BUFx8`` at its centre, fed from the same net. It added 10 buffers for 38
registers, three of them on the two ``clk_regs`` leaf nets (the reset
synchronizer pair and two groups of six crossing flops).

Both layouts were then read at global route by the same script (global
route again, estimated parasitics, slew and arrival at the slow corner):

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - this run
     - probe
   * - worst setup / hold
     - +0.9 / +8.1 ps
     - -1.3 / +2.1 ps
   * - worst register clock-pin slew
     - 79.6 ps at ``u_reset_sync.u_first/CLK``, then 62.5 ps at ``u_line_buffer.captured[333]_reg``
     - 44.0 ps
   * - port registers beyond the routed repair's target (42.2 ps)
     - 1: ``u_line_buffer.captured[0]_reg`` +54.6 ps
     - 2: the same +56.1 ps, and ``u_axi_read.beat_count[1]_reg`` +55.4 ps (26.4 ps or less in this run)

So the global-route estimate already showed the reset synchronizer's clock
slew over the limit in this run, and no stage of the flow reads clock-pin
slew. The distance rule mends the slew, but it also gave a lone port
register a buffer of its own and took it at least 29 ps later, beyond what the
routed repair's Vt step can take back. A mend to land picks the nets by
their estimated clock-pin slew rather than by distance alone, keeps port
registers on their leaf, and checks clock-pin slew at the tree and global
route stages; it then needs another whole run.

No run is left going. This run's build keeps every stage's database; a
mend in the tree stage restarts from ``4_place.odb``, and the probe above
did so. Neither build folder is part of the repository, so a later session
may have to build again from synthesis.

