Run hold-01: scan links across trunk taps, and the tree stage's hold repair
==========================================================================

Run hold-01 looks at the two hold findings of runs margins-01, signoff-10
and signoff-11. The scan links into ``u_hfilter.u_credit_queue.entry``
lose about 20 ps of hold slack between the tree stage and sign-off, and
they alone set the tree and global-route hold margins (21 and 17 ps). At
those margins the tree stage's ``repair_timing -hold`` stops with
RSZ-0064. The stage databases of run signoff-09 were timed again, read
only, and ``flow/cts_repair.tcl`` was run on a copy of run signoff-11's
``5_1_tree.odb`` with the thread count set to 4 in the clone's
``flow/settings.tcl`` (the flow's is 8). The 4-thread run repeated run
signoff-11's repair exactly (12,072 hold buffers, -12.069 ps at
``u_tail_buffer.u_word0.u_macro/wd_in[17]``).

Scan links across trunk taps
----------------------------

Each stage database was opened with ``flow/open.tcl`` as its stage reads
it: the tree stage on the placement estimate, the global-route stage on
its own global routes. The routed layout was timed at FF on sign-off's
extraction and libraries. Each link's worst hold path was split from its
path report, in ps:

.. list-table::
   :header-rows: 1

   * - Link (SI of)
     - Stage
     - Slack
     - Launch clock
     - Capture clock
     - CRPR
     - Data
     - Hold time
     - Uncertainty
   * - ``u_hfilter.u_credit_queue.entry[67]_reg``
     - tree
     - 22.0
     - 302.4
     - 336.1
     - -15.4
     - 54.0
     - 5.8
     - 7.9
   * -
     - global route
     - 17.6
     - 315.7
     - 355.3
     - -15.8
     - 55.6
     - 6.2
     - 7.9
   * -
     - sign-off
     - 0.3
     - 305.6
     - 361.1
     - -15.4
     - 54.5
     - 6.1
     - 8.0
   * - ``u_hfilter.u_skid_buffer.out_data[37]_reg``
     - tree
     - 15.5
     - 273.2
     - 314.3
     - -31.4
     - 34.9
     - 1.8
     - 8.0
   * -
     - global route
     - 16.9
     - 287.7
     - 329.2
     - -32.5
     - 35.7
     - 1.9
     - 8.0
   * -
     - sign-off
     - 16.9
     - 283.4
     - 324.0
     - -32.3
     - 35.1
     - 1.9
     - 8.0

Data path, hold buffers, library hold time, uncertainty and CRPR stay
within 1.6 ps over the stages. The capture clock moves. For the drifting
links the launch and capture flops stand side by side at x = 203 um, on
the boundary between trunk columns 3 and 4, and each hangs from its own
column's copy of ``u_hfilter.u_clock_gate.u_icg``. Their clock paths part
at ``clk_trunk_0_8``, so reconvergence credits only the trunk root
(15.4 ps), and 190 to 230 ps of each branch is not shared. From the tree
stage to sign-off the capture branch (``clk_trunk_4_8``, ``clk_tap_4``,
the column 4 gate copy and its leaf) grows by 22.5 ps and the launch
branch by 0.6 ps. The routed trunk nets of the capture branch carry 0.5 to
2.7 fF more than their mirrors in the launch branch (the same length on
M4, more coupling), and its leaf feeder is routed on M4 and M5 where the
launch branch's runs on M5 and M6. Neither the placement estimate, with one
M5 wire RC for every clock net, nor the global route sees that, and since
the two branches are routed apart, nothing cancels it.

The scan stitch orders each clock gate's flops as one segment, but the tree
stage copies the gate into every trunk column afterwards, so a segment
crosses from one copy's tree to the next at each column boundary. Among the
440 scan links of the 500 judged hold endpoints of run signoff-09, the 90
whose flops hang under two taps drifted as follows, against the 350 under
one tap:

.. list-table::
   :header-rows: 1

   * - Links
     - Count
     - Tree drift, median / p90 / max
     - Global-route drift, max
   * - Under two taps
     - 90
     - 9.1 / 14.4 / 21.7 ps
     - 17.2 ps
   * - Under one tap
     - 350
     - 1.0 / 3.0 / 7.4 ps
     - 6.3 ps

The 99th percentile of the other 410 judged endpoints is 8.2 ps at the tree
stage and 8.8 ps at global route, where that of all 500 is 20.8 and
16.3 ps.

The flow now raises the hold uncertainty of the cross-tap scan captures
during the tree and global-route repairs, by 12 and 5 ps (the cross-tap
links' worst drift less the rest's worst), in the manner of the SRAM
clock pins at global route. The stage figures and the drift check still
use the constraints' own uncertainty. The margins in ``margins.csv`` were
left as they are.

The tree stage's hold repair
----------------------------

The resizer counts every endpoint that it visits towards ``-max_passes``,
10,000 by default, and compares the count only between sweeps. At a 21 ps
margin the tree stage found 11,245 endpoints under it, so after the first
sweep the count stood at 11,246 and the repair stopped. One sweep gives
each driver on a path at most one ``BUFx2`` (about 12 ps at FF). The tail
buffer's SRAM inputs started at -37.3 ps with two drivers on their paths
(the flop and an inverter) and the library's 50 ps hold time, and ended
near -12 ps. The credit queue links of run signoff-11 started at -10 to
-16 ps with one driver, and ended at -3.5 to +2.3 ps. Setup slack at these
pins was 720 to 820 ps, and the design stayed far from the utilization and
buffer limits. At 18 ps in run signoff-09 only 6,787 endpoints were under
the margin, so the repair made further sweeps and met it.

``repair_timing -hold`` now takes ``-max_passes 1000000`` in both stages.
The tree stage was run with that alone, and again with the raised
uncertainty of the cross-tap scan captures too (403 clock pins on this
tree):

.. list-table::
   :header-rows: 1

   * - Figure (tree stage, run signoff-11's tree)
     - Before
     - ``-max_passes``
     - ``-max_passes`` and cross-tap links
   * - Endpoints under the margin, sweeps
     - 11,245, 1
     - 11,245, 3
     - 11,305, 3
   * - Hold buffers
     - 12,072
     - 13,327
     - 13,836
   * - Worst hold at the end of the repair
     - -12.1 ps, RSZ-0064
     - +21.0 ps
     - +21.0 ps
   * - Worst hold of the stage, after legalization
     - -10.9 ps
     - +13.9 ps
     - +12.5 ps
   * - Credit queue links ``entry[76]``, ``[132]``, ``[220]``, ``[265]``, ``[537]``
     - -6.9 to +1.9 ps
     - not timed
     - +31.3 to +49.8 ps
   * - Worst setup of the stage
     - +20.7 ps
     - +20.3 ps
     - +20.7 ps
   * - Cells, utilization
     - 123,641, 56.2%
     - 124,896, 56.5%
     - 125,405, 56.6%

The credit queue links were timed in a session of their own on each saved
database, with the constraints' own uncertainty. They took five hold
buffers each, about one more than 33 ps needs, because on a later sweep
every hold buffer already on the path is a driver that can take another.

Legalization after the repair still takes up to 7 ps from the repaired
hold slack (``u_axi_read.u_r_skid.out_data[20]_reg`` at +13.9 ps).

Not checked
-----------

The global-route, routed and sign-off stages were not run after either
change, so the sign-off hold of the cross-tap links with the extra margin
is expected, not measured. The 12 and 5 ps are read from run signoff-09
alone. Lowering the tree and global-route hold margins toward the rest's
percentile needs the drift check to judge the cross-tap links against the
raised margin, which it does not do yet. The scan stitch could also split
each gate's segment at the trunk columns, which would leave fewer cross-tap
links, but this needs a new placement and was not tried.
