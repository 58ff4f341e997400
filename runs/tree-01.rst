Run tree-01: clock trunk and gate copies at global route
=======================================================

Run signoff-08's tree failed the clock slew at 50 to 66 pins in each mode
and corner, the slowest 117.3 ps at SS and 122.3 ps at FF, all below the
clock gates in the tree builder's own nets. Run tree-01 judged the trunk and
gate copies of the Clock plan (Physical design guide) at global route on
run signoff-08's placement database (``4_place.odb``, commit 70a6ee1): the
tree, repair and global-route stages were run again with the new scripts,
on 8 threads, and each ``6_grt.odb`` was timed in one session a corner
(SS, TT and FF, function mode) on its global routes. Run signoff-08's own
``6_grt.odb`` was timed in the same sessions. Slews are the worst over every
pin of both trees, latency is the mean clock arrival at the ``clk``
registers with the derates set to 1, and the port slacks are the worst setup
path from an AXI or fabric input at SS and the worst hold path from one at
FF.

Four trials were run:

1. Trunk of eight columns, 25 gate copies, the builder's trees from
   ``BUFx24`` to ``BUFx4`` with clusters of 20 within 30 um, balance buffers.
2. As 1, with the driver of each tree net over 45 ps split in two at the
   tree stage.
3. As 1, with the builder's trees made from ``BUFx12`` to ``BUFx4`` only.
4. As 1, with two rows of taps (16 taps, 43 gate copies), stopped at the
   tree stage.
5. As 3, with the driver of each tree net over 45 ps at the tree stage
   sized to the next larger buffer (12 buffers).

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-08
     - Trial 1
     - Trial 2
     - Trial 3
     - Trial 5
   * - Slowest input pin, SS / TT / FF (ps)
     - 122.6 / 123.0 / 128.0
     - 62.3 / 58.0 / 59.0
     - 100.7 / 74.8 / 63.1
     - 63.0 / 51.0 / 49.2
     - 50.3 / 45.8 / 46.0
   * - Slowest output pin, SS (ps)
     - 60.8
     - 49.4
     - 95.4
     - 56.4
     - 49.4
   * - Slowest register pin, SS / TT / FF (ps)
     - 58.5 / 50.7 / 47.9
     - 51.6 / 49.7 / 50.5
     - 48.6 / 46.5 / 47.1
     - 38.1 / 32.8 / 31.0
     - 40.8 / 35.8 / 34.5
   * - Slowest macro pin, SS (ps)
     - 38.4
     - 37.9
     - 37.6
     - 38.0
     - 37.9
   * - ``clk`` latency, SS, mean (lowest to highest)
     - 486.8 (449.2 to 565.0)
     - 504.7 (473.1 to 535.9)
     - 506.8 (473.2 to 535.8)
     - 508.8 (474.2 to 537.1)
     - 509.0 (475.3 to 537.4)
   * - ``clk`` register spread, SS / FF (ps)
     - 115.8 / 76.9
     - 62.8 / 37.7
     - 62.6 / 37.0
     - 62.9 / 41.8
     - 62.1 / 41.1
   * - ``hclk`` latency, SS (spread)
     - 169.0 (5.5)
     - 192.4 (4.1)
     - 192.6 (5.1)
     - 196.0 (4.6)
     - 196.1 (4.5)
   * - Setup WNS at SS, hold WNS at FF (ps)
     - +30.9 / +12.5
     - +24.4 / +13.0
     - +20.0 / +13.6
     - +21.2 / +13.5
     - +40.1 / +9.7
   * - Worst input port path, setup SS / hold FF (ps)
     - +30.9 / +14.2
     - +24.4 / +15.5
     - +20.0 / +13.6
     - +21.2 / +13.5
     - +41.3 / +9.7
   * - Hold buffers, tree stage and global route
     - 8,472 and 501
     - 8,659 and 139
     - 8,478 and 179
     - 8,546 and 182
     - 8,471 and 204
   * - Overflow
     - 0
     - 0
     - 0
     - 0
     - 0

The trunk took the slowest pin from 122.6 to about 62 ps at SS and halved
the spread of the ``clk`` register arrivals, for about 20 ps more latency
and about 7 to 10 ps less setup slack on the write-back's input paths from
``m_axi_wready``. The remaining slow pins of trial 1 were load-bound: the
builder's root of the AXI read unit's column 3 tree drove 16 ``BUFx24``
inputs within 23 um (41.4 ps at its output, 62.3 ps at the far input).
Splitting such drivers (trial 2) moved their load onto the gate copy, whose
output then read 95.4 ps, so the split was dropped. With the builder's trees
made from ``BUFx12`` and smaller (trial 3) the load-bound nets and the
register pins improved, and the slowest pin became a ``BUFx12`` of the
vertical filter that drives a long net at SS (56.4 ps at its output, 63.0 ps
at the far input), while TT and FF read 51.0 and 49.2 ps. Two rows of taps
(trial 4) made smaller trees, but its tree stage read 73.9 ps at the
write-back unit's cell 5,1 root on the placement estimate, against 56.1 ps
for trial 3, and it was stopped there.

The flow takes trial 5: trial 3 with a step at the tree stage that sizes
the driver of each tree net whose slowest pin reads over 45 ps on the
placement estimate to the next larger buffer. With ``replace_cell`` the
timer sees the new cell, and every tree pin then read 50.3 ps or less at
SS, TT and FF at global route. A first version swapped the masters in the
database, and the stage's figures did not change to 0.1 ps. Run
signoff-09 took the step with ``replace_cell`` but sized 17 buffers where
trial 5 sized 12, and its tree stage reported 56.1 ps, the figure from
before sizing, while a new session on its ``5_1_tree.odb`` read 49.7 ps.
Without a timing query between the sizing and the next round, the second
round saw the old slews. The stage now reads the slews again after each
round (commit after 68f300f), and on run signoff-08's placement it then
sized the same 12 buffers as trial 5 and reported 48.0 ps.

Trial 1 also showed that the placement estimate reads load-bound nets
low (52.0 ps at the tree stage for the pin that read 62.3 ps at global
route).

The trunk's global-route guides lie 97% on M4 and M5 (1,433 of 1,468 um on
M4 to M7, trial 2), so the tree stage's clock wire estimate on M5 holds for
it.
