Tenrec-MIPGEN physical design
=============================

The block is a flat 4:1 rectangle that sits between the copy engine to the
north and the texture unit to the south. Its twelve SRAM macros stand in one
row along the south edge, the AXI port leaves through the north edge, and the
fabric port, clocks, resets and scan enter on the west edge. This document
derives the floorplan, the power grid, the clock plan and the timing budgets,
and it tells you how to run the flow and what it checks.

Floorplan
---------

Core size
~~~~~~~~~

The outline is the die that integration places on the spine, so the die,
not the core, is 4:1. The core is sized for 52% utilization with the macros
counted, from the cell area after the scan flops have replaced the plain
flops, and its sides step by 2.16 um. A step of 2.16 um is a whole number of
rows (0.27 um), of M4 tracks (0.048 um) and of the 0.108 um grid that both
the sites and the M3 tracks meet. The same 2.16 um is kept as the margin
between core and die, so that rows, tracks and the macro pins line up from
the die origin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after the scan swap (one lane, run signoff-08)
     - 14,433 um2
   * - Macros (8 x 361.2 and 4 x 702.2 um2)
     - 5,698 um2
   * - Core at 52%
     - 38,714 um2
   * - Die, 4:1
     - 406.08 x 101.52 um (41,225 um2)
   * - Core, 2.16 um inside the die
     - 401.76 x 97.2 um (39,051 um2, 51.6% at the floorplan)

A die height of 101.52 um (47 steps) gives 51.6%, the nearest to 52% on
2.16 um steps, and run signoff-08's floorplan read 51.6%. Repair, the clock
trees and hold buffers took its routed layout to 15,976 um2 of cells and
55.8% with the tap cells counted (sign-off's placement check), or 55.5%
without them (the floorplan check). The outline was
fixed at the RTL freeze by setting ``core_size`` in
``design/mipgen/block.tcl``, so the floorplan no longer moves with small RTL
changes. Runs signoff-01 to -06 were built on an earlier outline, derived
with the core rather than the die at 4:1 (core 397.44 x 99.36 um, die
401.76 x 103.68 um).

Macro row
~~~~~~~~~

All macros have their pins on their left edge, on M4. They stand in pairs:
the west macro of a pair is mirrored (MY) and the east one is not (R0), so
both pin edges face one 8 um channel. Neighbouring pairs abut on their back
edges. Every macro is flush with the south core edge, whose height is a
multiple of 0.048 um, so the macro pins lie on M4 tracks.

.. list-table::
   :header-rows: 1

   * - Pair
     - Instances (by master)
     - Pair width
   * - 1 to 4
     - ``u_line_buffer`` slots 0 to 3, even (MY) and odd (R0), ``fakeram7_128x64``
     - 2 x 16.72 + 8.0 = 41.44 um
   * - 5 and 6
     - ``u_tail_buffer`` words 0 and 1, 2 and 3, ``fakeram_256x64``
     - 41.44 um

The row is 248.64 um long. It starts at the east edge of the west column,
the line buffer takes 165.76 um and the tail buffer 82.88 um. A channel
holds the pins of two macros (138 or 139 signal pins each). After a 1 um
keep-out on each side, 6 um of rows remain, which leaves room for the five
hold buffers that each SRAM input may need (about 54 um2 against 130 um2 of
rows beside a line buffer pair).

Regions
~~~~~~~

Regions are not fenced. Their widths are derived from the cell area of their
units at 55% local density, and the floorplan writes them to
``build/mipgen/reports/regions.rpt``. The figures below are those of run
signoff-08, whose ``regions.rpt`` matches that of run signoff-07
(``runs/signoff-07/regions.rpt``) line for line.

.. list-table::
   :header-rows: 1

   * - Region
     - Units
     - Cells
     - Free area
     - Density
   * - West column
     - ``ahb_regs``, ``cdc``, ``reset_sync``, ``sequencer``
     - 839 um2
     - 1,533 um2 (15.77 um wide)
     - 55%
   * - Over the line buffer
     - ``vfilter`` and ``encode`` to the west, ``hfilter`` to the east, ``line_buffer``
     - 9,815 um2
     - 12,884 um2
     - 76%
   * - East
     - ``fetch``, ``axi_read``, ``write_back``, ``tail_buffer``
     - 3,731 um2
     - 18,347 um2 (137.35 um column)
     - 20%

The two filters alone are 8,198 um2 of cells. At 55% they would need a band
about 90 um high over the line buffer, where the core leaves 74.6 um above
the macros and their keep-out. The placer therefore spreads ``hfilter`` east
over the tail buffer, which the east region's low density allows.

Pins
~~~~

Pins are placed on M4 (west edge) and M5 (north edge), at least two tracks
apart. The core clock pin is placed at mid-height on the west edge, where
its trunk starts, and ``hclk`` 3.5 um below it. No other pin lies within
1 um of either clock pin. Their root nets carry the tree's double-spacing
rule, and with signal pins on both neighbouring tracks the router found no
legal way out of ``clk`` in run signoff-01 and left the pin unconnected
without a marker.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Count
     - Length
   * - West
     - ``ahb_*``, ``irq``, ``clk``, ``hclk``, ``rst_n``, ``hresetn``, ``scan_*``
     - 109
     - 97.2 um
   * - North, west part
     - ``m_axi_ar*``, ``m_axi_aw*``, ``m_axi_b*``
     - 104
     - 181.5 um (core edge to the tail buffer)
   * - North, east part
     - ``m_axi_r*``, ``m_axi_w*``
     - 552
     - 220.2 um (tail buffer to core edge)

At a pitch of 0.096 um the 552 read and write data pins need 53 um, so both
north parts have room to spare.

Power grid
----------

The grid carries VDD and VSS from the supply pins on M8 and M9 down to the
M1 and M2 rails. M6 and M8 both run horizontally, so sparse M7 straps join
them.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch
     - Use
   * - M1, M2
     - horizontal
     - 0.018 um
     - 0.54 um (rows)
     - rails
   * - M5
     - vertical
     - 0.12 um
     - 5.4 um
     - straps
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um
     - straps
   * - M7
     - vertical
     - 0.544 um
     - 21.6 um
     - joins M6 to M8
   * - M8
     - horizontal
     - 1.6 um
     - 21.6 um
     - mesh, supply pins
   * - M9
     - vertical
     - 1.6 um
     - 21.6 um
     - mesh, supply pins

Each macro gets its own M5 straps at a 2.7 um pitch, joined to its M4 supply
pins and to the M6 straps above. The vias from M6 to M7 use a cut pitch of
0.078 um and those from M8 to M9 one of 0.114 um, because the generator's
default arrays break the V6 and V8 spacing rules.

The static drop must stay below 2.5% of 0.63 V (15.75 mV) on each rail. The
macros draw 8 x 2 + 4 x 3 = 28 mW, which is 44 mA at 0.63 V. The platform
gives M8 and M9 no resistance, so the set-up adds 8.4 and 8.9 mohm a square
for them, and the drop itself is judged at sign-off. Run signoff-08 read
1.97% on VDD (13.8 mV) and 1.81% on VSS, both at the line buffer macro
``u_slot3_even``, with 88.8 mW at the workload.

Clock plan
----------

The ``clk`` tree is laid out for the outline. Its registers and macros
cover the whole 401.76 um of the core, and each of the nine clock gates
clocks a unit that spreads over 97 to 245 um of it (run signoff-08's
placement). A tree that the builder makes from one gate therefore needs nets
longer than the span derived below, and in run signoff-08 those nets set the
slowest tree pins (117.3 ps at SS and 122.3 ps at FF, against 60 ps). The
flow builds the tree in three parts instead: a trunk along the outline, a
copy of each clock gate at the trunk's taps, and clusters below each copy,
which are the only part that the tree builder makes.

Trunk
~~~~~

A ``BUFx24`` is placed at each clock port, found from the clocks' sources,
and takes over every load of the port, so that the port drives only a few
microns of wire. Before this buffer the port drove a root buffer in the
middle of the sinks unbuffered (182 um and 112 ps of slew at SS in run
signoff-03). From the ``clk`` entry buffer a chain of ``BUFx24`` repeaters
runs along the core's middle line to the trunk's root at the middle of the
core. The core is cut into eight columns of 50.2 um, the smallest power of
two whose columns are no wider than 55 um, and the trunk is a balanced
binary tree of ``BUFx24`` on the middle line from the root to one tap at the
middle of each column. Every path from the root to a tap therefore has the
same length (175.7 um) and the same five buffers. No link is longer than the
span: each of the root's two links of 100.4 um has a repeater at its middle,
and the entry buffer reaches the root over 200.9 um through three
repeaters. ``flow/clock_trunk.tcl`` finds the ports, gates and sinks by
query and reads the span (``clock_span``) and the column limit
(``clock_tap_pitch``) from ``design/mipgen/block.tcl``. A clock whose sinks
lie within one span in x gets one root buffer at their centre instead.
``hclk``, whose 296 registers lie within 36.3 um in x in the west column, is
built so.

Gate copies
~~~~~~~~~~~

Each clock gate gets a copy in every column that holds its registers or
macros, placed at the centre of those sinks and clocked from that column's
tap. A copy takes the gate's enable and test inputs, so it gates exactly
the same cycles, and sign-off's equivalence check takes cloned gates as
enables. The synthesized gate serves the first of its columns. On run
signoff-08's placement the nine gates became 34. The ungated registers of
each column get a ``BUFx12`` of their own on the tap. The gates are
resized from the synthesized ``ICGx1`` to ``ICGx4`` first, because each
drives the wire to the root of its own cluster tree (177 ps of slew at SS at
``x1`` on run signoff-06's placement estimate, 50 ps at ``x4``).

Clusters and balance
~~~~~~~~~~~~~~~~~~~~

The tree builder then builds a tree below each gate copy and each ungated
buffer, one net at a time (``clock_tree_synthesis -clk_nets``), from
clusters of at most 20 registers within 30 um and ``BUFx12`` leaves, with
``BUFx12`` and smaller buffers only. In a column the builder's upper levels
are short, and it can hang many buffers on one net (16 on the root of the
AXI read unit's column 3 tree in run tree-01), so a ``BUFx24`` there loads
its own driver twice as much as a ``BUFx12`` does. The builder balances
each of these trees alone, and a column holds 2 to 1,419 registers of one
gate, so the trees differ in depth. The tree stage therefore reads the mean
clock arrival of each tree's registers at SS on the placement estimate, and
puts a ``BUFx4`` in front of each gate copy or ungated buffer whose tree is
earlier than the latest by more than half a buffer's delay (about 12.5 ps),
pass by pass, until none is (``flow/clock_balance.tcl``). On run
signoff-08's placement the tree means spread from 430.0 to 511.2 ps, and 48
delay buffers brought them within about 12.5 ps of the latest.
``build/mipgen/reports/clock_balance.rpt`` lists each tree with its
registers, its mean before and after, and its delay buffers. Where a tree
pin still reads over 45 ps on the placement estimate, the buffer that drives
its net becomes the next larger one (``replace_cell``), which keeps every
register's level. On run signoff-08's placement 12 buffers were sized so,
and the slowest tree pin at the tree stage fell from 56.1 to 48.0 ps.

Span
~~~~

The slowest nets of run signoff-08 are wire-bound. The 1,580 um of wire of
the nets over 60 ps at SS lie 57% on M4, 28% on M5 and 10% on M6 (read from
that run's ``final.def``), where the layer RC gives 18.5 ohm/um and 0.165
fF/um for the M4 and M5 mix (Wire RC and extraction). Such a pin reads about
4% slower at FF than at SS on the one extraction (122.3 against 117.3 ps),
so the span is sized at FF. The slew at a load L um from its driver is taken
as the root sum of squares of the driver's output slew and k times the
Elmore delay of the wire, rL(cL/2 + C), where C is the load at the far end.
On run signoff-08's slowest net (a ``BUFx24`` whose 12 ``BUFx12`` loads
stand up to 94.2 um away over 118.4 um of wire) this reads k = 2.6 at SS and
k = 2.7 at FF, and the span is derived with k = 2.7. With 5% in hand the
limit is 57 ps, and with a driver slew of 15 ps the Elmore delay may reach
21.2 ps:

.. list-table::
   :header-rows: 1

   * - Net
     - Load at the far end
     - Longest reach
   * - trunk link or node (two ``BUFx24`` inputs)
     - 4.5 fF
     - 93 um
   * - tap branch (one ``ICGx4`` clock input)
     - 2.1 fF
     - 106 um
   * - tap with nine gate copies, taken as one load
     - 19.2 fF
     - 49 um

The span is set to 60 um, which keeps every trunk link within 31 ps on the
model. A column of 50.2 um keeps a tap's copies within 25 um of it in x,
and even the tap of the most crowded column, taken as nine copies at one
point, within its reach. The trunk is estimated and routed on the clock
layers (M4 to M7) like the rest of the tree, and its links need no
non-default rule at this span. The global router put 97% of the trunk's
guides on M4 to M7 on M4 and M5 (run tree-01), where the tree stage's clock
wire estimate (M5, 19 ohm/um) holds.

The expected insertion delay of ``clk`` follows from the trunk's nine
buffers, the gate and three to five levels of clusters. At global route on
run signoff-08's placement it read 508.8 ps at SS without derating
(registers from 474.2 to 537.1 ps), against 486.8 ps (449.2 to 565.0 ps)
for that run's tree (run tree-01, trial 3). On run signoff-10's own
placement it read 507.5 ps (486.8 to 536.8 ps) at global route.

Macros
~~~~~~

The SRAM clock pins are taken off the tree while it is built, because the
builder would otherwise balance them with the registers. Once the tree
stands, each macro is hung on the tree of its own gate's copy in its
column, behind a ``BUFx8`` of its own, 2 um from its clock pin, so that the
tree's wire and load do not slow its edge. The tap is the net of that tree
whose arrival, with that buffer, comes nearest to 40 ps before the mean
arrival of the registers that feed the macro, or 10 ps before the earliest
of them where they spread further. That gives the macros' 50 ps hold on
their inputs a head start and saves hold buffers.
``build/mipgen/reports/macro_clocks.rpt`` lists each macro's target and tap.

The registers on port paths (those that a timed path links to an AXI,
fabric, interrupt or scan port) must stand within 5% of the period, or 30
ps if that is larger, of their clock's mean arrival at every corner. The
tree builder has no step for them, so the routed repair stage holds them
there. On the extracted wires it reads each such register's late clock
arrival against the mean over its clock's registers, and where one stands
beyond the limit less 5 ps it moves the cell that drives that register's
clock pin one Vt step, faster for a late register and slower for an early
one. A Vt swap keeps footprint, pins and wires, so nothing is routed again.
In run signoff-04 one register failed the limit at SS by 0.15 ps:
``u_line_buffer.captured[0]_reg``, the head of a scan chain, whose leaf
buffer hangs at the far end of a 28-load branch of the line buffer's gated
clock. The flow read it 54.3 ps from the mean where sign-off read 47.3 ps,
so the 5 ps margin is taken on the flow's figure. On that routed layout the
step swapped the leaf buffer to SLVT and took the register 12.5 ps earlier,
with worst setup (+13.7 ps) and hold (+1.04 ps) unchanged; sign-off's clocks
check alone (``signoff run --only clocks``) then read a port skew of 39.8
ps, and every port skew item passed. In run signoff-05 the step swapped
the same leaf buffer (the flow's figure fell from 56.3 to 43.8 ps, 1.6 ps
beyond its target, since the buffer has no faster Vt), and sign-off read a
port skew of 40.5 ps at most; in run signoff-06 the same swap took the
flow's figure from 57.8 to 45.1 ps, and sign-off read 41.9 ps at FF. In
runs signoff-07 and -08 no port register stood beyond the target before the
step (42.2 ps for ``clk``), and run signoff-08's sign-off read a port skew
of 24.0 ps (``clk``, SS).

Sign-off limits the clock slew at every register clock pin to 60 ps at TT.
The tree builder's clusters are asked to stay within 40 um, but a leaf net
that takes the last few sinks of a region can still stretch further: in run
signoff-05 the net ``clknet_1_1__leaf_clk_regs`` joined the reset
synchronizer pair at the west edge with six crossing flops about 90 um away,
and sign-off read 82 ps on the pair. The tree stage therefore reads every
register clock pin's slew on the placement estimate at the slow corner
once the tree is built. On each net whose slowest pin is over 45 ps, each
group of registers more than 40 um from the net's driver (clock gates,
clock buffers and macros aside) gets a ``BUFx8`` of its own at its centre,
fed from the same net. Nets under the target are left alone, because a new
buffer moves its registers' clock arrival, and port registers must stay
near the mean. The tree and global-route stages write the 20 slowest pins
to ``cts_tree_clock_slew.rpt`` and ``grt_clock_slew.rpt``.

.. list-table::
   :header-rows: 1

   * - Run
     - Step
     - Worst register clock pin, tree and grt (estimate, worst corner)
     - Sign-off, TT
   * - signoff-06
     - four buffers for 21 registers on three nets (75.7 ps before)
     - 41.6 ps and 43.7 ps
     - 37.1 ps
   * - signoff-07
     - six buffers for 19 registers on eight nets
     - 50.1 ps (53 pins over 45 ps) and 57.2 ps (102 pins over)
     - 52.5 ps
   * - signoff-08
     - five buffers for 14 registers on seven nets
     - 47.4 ps (17 pins over 45 ps) and 58.5 ps (53 pins over)
     - 57.6 ps

Sign-off's register clock slew at TT rose from 52.5 ps in run signoff-07 to
57.6 ps in run signoff-08 on the leaf nets themselves. Both slowest pins
hang on a ``BUFx12`` leaf with about 25 registers, whose output reads 26.4
and 25.5 ps at TT. Run signoff-08's leaf net
(``clknet_leaf_146`` of the horizontal filter) reaches 45 um and carries 66
of its 86 um of wire on M2 and M3 (31 and 32 ohm/um), where run
signoff-07's (``clknet_leaf_69`` of the vertical filter) carries 48 of 82
um there (both read from the runs' ``final.def`` and sign-off's TT
extraction). The clusters of 20 registers within 30 um of the present tree
took the slowest register pin to 38.1 ps at SS and 32.8 ps at TT at global
route (run tree-01, trial 3).

The ``hclk`` tree stays in the west column, where all of its registers are.
Clock wires are estimated on M5, whose 19 ohm/um is closer to the tree's real
wires than the platform's average of 51 ohm/um. Clock buffers are LVT
``BUFx4`` to ``BUFx24``. Once the tree is built, its buffers and gates are
fixed in place. In run signoff-01 the legalization after repair moved a leaf
buffer 25 um from the middle of its sinks, and that net broke the clock slew
limit.

Scan chains
-----------

The flow stitches eight chains right after global placement, so that
repair buffers the chain nets with the rest. Chains 0 to 6 take the ``clk``
flops and chain 7 the ``hclk`` flops, each flop's domain being found by
following its clock pin back to the port.

A scan link has no logic between the QN of one flop and the SI of the next,
so a link between two gated branches carries their skew, and the tree stage
has to buffer it for hold. Each ``clk`` flop is therefore keyed by the clock
gate that drives its clock pin, found by following the pin back through
buffers to an ``ICGx1`` or to the port (the few ungated registers). The
gates are ranked by the mean x of their flops, and the flops are listed gate
by gate in that order, west to east within each gate. The list is cut into
seven chains of equal count, so a chain holds one gate or a run of a few
neighbouring gates, and a gate that does not fit is split between two
chains at a west-to-east cut. Within a chain each gate forms a segment.
The chain runs east through the lower half of each segment in turn and
back west through the upper halves, up and down columns of 5.4 um. Gates
therefore meet only where segments join, and each chain makes one pass east
and one back. Where two gates' regions overlap, the chain steps back west at
the join. Chain 7 is one segment, since ``hclk`` has no gate.

Each chain begins at whichever of its two ends is nearer its scan input.
Reversing a chain keeps every link, so its segments and joins are the same
either way. The chains of the eastern gates still begin and end far from the
scan ports on the west edge (336 um in run scan-01), and repair buffers
those port nets. A synchronizer's first stage always comes right before its
own second stage, so it feeds only that stage in the chain too, and no chain
ends on it. The SDFH flops have only a QN output, so each flop inverts the
bit it passes on. The place log gives each gate's count and mean x, each
chain's length and segment count, and the number of links between gates.

Each scan input is buffered next to its pin before the other ports are
buffered, and the buffer's output is left open until the stitch hangs the
chain from it. ``buffer_ports`` skips a port that drives only a buffer. The
order matters because the resizer lists its driver pins once and does not
see a buffer made by database edits after that list was built. In run
signoff-11 the scan input buffers were added after the stitch, and
``repair_design`` never visited their nets. The net from ``scan_in[6]`` to
its chain's first flop, 420 um away, was left at 73 fF with 1,087 ps of slew
against the 320 ps limit, and placement ended at -50.9 ps on that path.
``build/mipgen/reports/scan_chains.rpt`` lists every chain in order, and
``scripts/scan_hold`` counts a saved stage's hold endpoints on scan links by
clock branch. In run scan-01 the order took the links between gates from
1,346 to 18 and the tree stage's hold buffers from 8,620 to 5,806.

The tree stage reorders every chain once the tree is built, because the
gate copies, taps and leaf buffers that it adds are unknown at placement. A
link whose flops hang on different leaves starts with less hold slack than
one under a single leaf (about 18 ps at FF), since the clock path that the
two flops do not share carries the 5% derates both ways. Each flop is keyed
by its tap, gate copy and leaf, found by following its clock pin back
through the built tree. Within each chain the flops are then listed depth
first down the tree, so the flops of one leaf come together, leaves come
under their parent buffers, and parents under their gate copy and tap.
Sibling branches and the flops of one leaf are taken nearest first, and
stretches within a leaf are reversed wherever that shortens the chain.

Each chain keeps its flops, its first and last flop and its length, and
each synchronizer pair stays together. Placement buffers left driving
nothing are removed. The tree stage rewrites
``build/mipgen/reports/scan_chains.rpt``, and its log gives every chain's
links across leaves of one gate copy, across copies of one tap and across
taps, before and after. The step stops with an error where a clock pin
can't be traced to a tap, a chain in the netlist differs from the report in
its flops, head or tail, or a chain traced after restitching differs from
the planned order.

In run reorder-01, on the tree of run signoff-11, the reorder gave the
figures below, counted by ``scripts/scan_hold`` at the tree stage. The tree
stage's hold repair then inserted 10,958 buffers, where run signoff-11 had
inserted 12,072, though that repair ran with four threads instead of the
flow's eight.

.. list-table::
   :header-rows: 1

   * - Scan links
     - Before
     - After
   * - under one leaf
     - 9,358
     - 13,932
   * - across leaves of one gate copy
     - 5,002
     - 790
   * - across gate copies of one tap
     - 0
     - 17
   * - across taps
     - 403
     - 24
   * - worst hold slack of a link (ps)
     - -17.65
     - -2.09
   * - links under the tree stage's hold margin of 21 ps
     - 10,328
     - 9,273
   * - total chain length (mm)
     - 32.5
     - 28.1

Most of those buffers sit on links under one leaf, whose slack of 11 to
21 ps lay below that hold margin. At the present margin of 10 ps the tree
stage of run signoff-12 inserted 1,802 hold buffers, and global route 667.

Timing budgets
--------------

Every clock path is derated by 5% early and late, and the SRAM macros, which
have only a typical view, by 10%. The budgets below are at the SS corner with
these derates. Hold is met at FF as well.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Derivation
   * - Register to register, ``clk``
     - about 760 ps of logic
     - 943 ps less 28 ps uncertainty, 25 ps setup and about 75 ps clock to QN, over 1.05
   * - AXI input to register
     - about 490 ps
     - 943 ps less 400 ps outside, 28 ps and 25 ps
   * - Register to AXI output
     - about 390 ps
     - 943 ps less 450 ps outside, 28 ps and 75 ps
   * - SRAM read to register
     - about 650 ps
     - 943 ps less 240 ps clock to output (218 ps derated), 28 ps and 25 ps
   * - Register to SRAM input
     - about 790 ps
     - 943 ps less 28 ps, 75 ps and 50 ps setup
   * - AHB input to register
     - about 915 ps
     - 2,000 ps less 1,000 ps outside, 60 ps and 25 ps
   * - Register to AHB output or ``irq``
     - about 970 ps
     - 2,000 ps less 900 ps outside, 60 ps and 75 ps
   * - Crossing between ``clk`` and ``hclk``
     - one destination period
     - ``set_max_delay`` without clock latency, no hold check
   * - ``rst_n`` to the reset synchronizer
     - 943 ps
     - ``set_max_delay`` without clock latency, no hold check

At placement the clocks are still ideal. The target for this stage is a worst
setup slack of -47 ps or better (5% of the period), which leaves the rest to
timing repair after the tree is built.

Constraints
-----------

The constraints are in ps and fF. Each mode has its own file, which sets its
clocks, case analysis and derates, reads the drive, load, reset and crossing
constraints that both modes share, and then sets its own port budgets.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``constraints/func.sdc``
     - ``clk`` at 943 ps, ``hclk`` at 2,000 ps, ``scan_en`` and ``scan_mode`` at 0, AXI and AHB budgets against the mean clock arrival, scan ports cut
   * - ``constraints/shift.sdc``
     - both clocks at 5,000 ps, ``scan_en`` and ``scan_mode`` at 1, chains 0 to 6 on ``clk`` and chain 7 on ``hclk`` at 2,000 ps each way
   * - ``constraints/interface.sdc``
     - drive and load of every port, ``rst_n``, crossings

Running the flow
----------------

You run each stage with ``make`` from the top of the repository. Each stage
reads the previous stage's database from ``build/mipgen`` and writes its own,
with its log in ``build/mipgen/logs`` and its reports in
``build/mipgen/reports``.

The stage scripts in ``flow/``, the technology set-up that
``flow/make_tech.py`` generates, the cell lists in ``flow/cells``, the layer
RC in ``scripts/rc_correlation/layer_rc.tcl`` and the stage-margin table in
``scripts/stage_drift/margins.csv`` are frozen and name no unit of this
block. The block supplies its own files in ``design/mipgen``, named after its
top module, and the flow takes the one folder under ``design/`` (or the
folder that ``BLOCK_DIR`` names).

.. list-table::
   :header-rows: 1

   * - File
     - Holds
   * - ``design/mipgen/block.tcl``
     - design name, RTL folder, clock period, constraint files by mode, test ports, SRAM macro count and clock, outline and floorplan figures, unit groups of the regions, placement density
   * - ``design/mipgen/regions.tcl``
     - region widths from the units' cell area, the macro row's extent
   * - ``design/mipgen/macros.tcl``
     - the macro row
   * - ``design/mipgen/pins.tcl``
     - pin edges and the clock pins' keep-outs
   * - ``constraints/func.sdc``, ``constraints/shift.sdc``
     - the constraints of each mode

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Writes
     - Does
   * - ``tech``
     - ``flow/make_tech.py``
     - ``build/tech/setup.tcl``
     - copies the platform's views, marks the don't-use cells, adds M8 and M9 RC
   * - ``synth``
     - ``flow/synth.tcl``
     - ``1_synth.v``
     - reads ``rtl/*.sv`` with ``read_slang``, carries constants across units, maps adders to Kogge-Stone trees and each unit for delay at 943 ps, flattens with unit prefixes
   * - ``floorplan``
     - ``flow/floorplan.tcl``
     - ``2_floorplan.odb``
     - swaps flops for scan flops, sizes the core and regions, places macros, taps and pins
   * - ``pdn``
     - ``flow/pdn.tcl``
     - ``3_pdn.odb``
     - builds the grid and the macro straps
   * - ``place``
     - ``flow/place.tcl``
     - ``4_place.odb``, ``4_place.png``
     - buffers the scan inputs, the other ports and high-fanout nets, places for timing, stitches the scan chains, repairs design (fanout to 32 loads) and setup, legalizes
   * - ``cts``
     - ``flow/cts.tcl``, ``flow/clock_trunk.tcl``, ``flow/clock_balance.tcl``, ``flow/macro_clocks.tcl``, ``flow/scan_reorder.tcl``, ``flow/cts_repair.tcl``
     - ``5_1_tree.odb``, ``5_cts.odb``
     - lays the trunk, copies the gates to its taps, builds and balances the clusters, hangs the SRAM clock pins on them, reorders the scan chains along the tree, then in a new session reads the constraints against the built tree, fixes the tree's cells and repairs setup and hold
   * - ``grt``
     - ``flow/grt.tcl``
     - ``6_grt.odb``
     - routes globally, repairs slew and load with 20% margin, fanout to 32 loads, and setup and hold on global-route parasitics, routes the changes again
   * - ``route``
     - ``flow/route.tcl``
     - ``7_route.odb``, ``7_route.spef``
     - routes in detail on M2 to M7, extracts the result and times each corner on the SPEF
   * - ``eco``
     - ``flow/eco.tcl``, ``flow/eco_swap.tcl``
     - ``7_eco.odb``
     - reads the constraints after the parasitics, swaps cells to a faster Vt for setup with 5 ps margin and the drivers of pins over a limit to SLVT. Where that is enough, a second session applies the swaps to the routed database, whose wires all stay. Otherwise it buffers each net still over a limit at the middle of its loads, repairs setup and hold, legalizes with unchanged cells locked and routes again the changed nets (every net from its guides if the router stops), see Routed repair
   * - ``final``
     - ``flow/finish.tcl``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.spef``, ``final.png``
     - fills the rows, writes the layout and netlist, extracts and times it
   * - ``gds``
     - ``flow.mk``
     - ``final.gds``
     - streams the layout with the cells' GDS through the flow's KLayout script; the SRAM macros have no GDS and stay abstract
   * - ``views``
     - ``flow/views.tcl``, ``flow/views_ports.tcl``, ``flow/views_liberty.py``, ``flow/views_lef.tcl``, ``flow/views_sdc.tcl``
     - ``views/``
     - writes the hand-off views (see Hand-off views)

A stage is redone when the content of one of its inputs changes, not its
date, so a fresh checkout over a kept build folder redoes only what changed.

The place stage frees ``scan_en`` and ``scan_mode`` from their case analysis
while it buffers and repairs the design, and holds them at 0 again for timing
repair. Otherwise the port buffer and the repair both skip them, and
``scan_en`` drives all 14,771 flops from the pin. The pipeline enables, with
up to 3,600 loads, are buffered before global placement, because the resizer
stalled for over twenty minutes on them after it in run place-01.

The cell lists in ``flow/cells`` give the don't-use patterns, the clock tree
and hold buffers, the tie, tap, decap and filler cells and the scan twins.
The set-up keeps LVT as the default flavour (flops, clock buffers, ties and
fill) and allows SLVT for repair, up to 35% of the cells. Fractional drives,
stand-alone latches and flops without a scan twin are marked don't-use, and
so is ``DFFASRHQNx1``, which only ``reset_sync`` instantiates.

Checks
~~~~~~

A stage stops with an error on any of the following.

.. list-table::
   :header-rows: 1

   * - Check
     - Stages
   * - An SDC name that matches nothing, in either mode
     - every stage that reads an SDC
   * - An unconstrained endpoint, an unclocked register, a loop, in function mode
     - floorplan, place, cts, grt
   * - A macro that is not fixed, lies off the core, overlaps another or is turned
     - floorplan, place, cts
   * - A supply that does not reach every instance
     - pdn (grid only), place, cts, grt, route, eco, final
   * - SLVT above 35% of the cells
     - place, cts, grt, route, final

Shift mode is read for its names only. With ``scan_en`` held at 1, OpenSTA
passes no clock edge through the ICG cells, so the registers behind them look
unclocked in that mode, and sign-off's early run judges its endpoints
instead.

``make check-floorplan`` holds the placed design to the floorplan and scan
targets and ends with ``N passed, N failed``. With ``CHECK_DB`` set it reads
another database, such as ``build/mipgen/final.odb``. ``make
test-check-floorplan`` turns a macro, moves a west pin to the south edge,
cuts one chain and widens the die in a copy of the placed design, and passes
only if the check then fails on all four.

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - utilization
     - cells and macros within 47% to 62% of the core
   * - outline
     - a 4:1 die, within 0.1%
   * - macro orientation
     - 12 macros flush with the south edge, MY and R0 in pairs, 8 um channels, back edges abutting
   * - macro keep-outs
     - no cell within 1 um of a macro
   * - pin sides
     - AXI on the north edge, read and write data over the tail buffer and east, all else on the west edge
   * - routing layers
     - signals up to M7, supply pins on M8 and M9 only
   * - SLVT share
     - at most 35% of the cells, taps and fill aside
   * - scan chains
     - every flop a scan flop, each scan input driven through buffers by a flop of the same clock or by one of the 8 scan ports

``make clock-slew`` reads the slew at every pin of both clock trees on the
final layout with sign-off's extracted parasitics, in each mode (``func``,
``shift``) and corner (SS, TT, FF), each in a session of its own. It walks
from each clock's port through buffers, inverters and clock gates to the
register and macro clock pins, and fails where a pin is over 60 ps, the
slew that sign-off allows at register clock pins at TT, or where the walk
meets a cell that it can't pass. The reports are in
``build/checks/clock-slew``. ``make test-clock-slew`` runs it against a
1 ps limit, without parasitics and on a damaged database, and passes only if
it fails on all three. On run signoff-06's layout the check read the same
37.1 ps at the slowest register clock pin at TT as sign-off, and 192.8 ps at
SS on the trunk's root buffer input, which the port drove over 182 um of
wire. On run signoff-08's layout it read 57.6 ps at the slowest register
clock pin at TT, as sign-off did, and failed on 50 to 66 pins in each mode
and corner (see Clock plan).

Stage settings
--------------

The stage settings in ``flow/settings.tcl`` are frozen with the flow. Three of
them rest on this block's runs.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - ``max_fanout``
     - 32 loads
     - In run signoff-03 the routed extraction gave nets of 43 to 93 loads 240 to 335 ps of slew at FF (limit 320 ps), strung along M2 and M3, where the global-route estimate had passed them with a 20% margin.
   * - ``tree_clock_slew_target``
     - 45 ps at SS, placement estimate
     - In run signoff-05 the tree stage read 75.7 ps on the reset synchronizer pair and 54.2 ps on ``u_line_buffer.captured[461]_reg``, where sign-off read 82.0 and 58.3 ps (``captured[267]``), up to 8% more. With 8% more, 45 ps stays at 48.6 ps against sign-off's 60 ps.
   * - ``port_skew_margin``
     - 5 ps
     - In run signoff-04 the flow read ``u_line_buffer.captured[0]_reg`` 54.3 ps from its clock's mean arrival, where sign-off read 47.3 ps, so the margin is taken on the flow's own figure.

The stage margins come from the stage-margin table
``scripts/stage_drift/margins.csv``, which the place, tree and global-route
stages read (see Stage margins).

Wire RC and extraction
----------------------

Every stage reads the platform's wire and via RC and then
``scripts/rc_correlation/layer_rc.tcl``, which sets M2 to M7 to a resistance
and capacitance per micron fitted on sign-off's extraction of earlier routed
layouts. ``make rc-correlation`` judges the values that the run was built
with and writes that run's own extracted values to
``build/mipgen/rc_correlation/layer_rc.tcl``. It never writes the committed
file, so a run does not change what the next one reads. New values are
adopted in a commit of their own. M7 is the exception. The global-route
stage sets its capacitance from the neighbour share of its own route and
writes the result to ``build/mipgen/6_grt_layer_rc.tcl``, which the stage's
reports and the check read (see M7 from the global route). The first values
came from run signoff-01, where the platform's capacitance was 7.7% over the extraction on M2, 9.0% on
M4 and 14.0% on M5, and 7.1% under it on M7.

Layer RC fit
~~~~~~~~~~~~

``scripts/rc_correlation/fit_layer_rc.py`` extracts the final layout of each
named run again, split into one segment per wire shape as the RC correlation
check does, and requires the split to give that run's SPEF totals. Each
layer then gets the extracted resistance per micron pooled over the runs.
Its capacitance is the centre 2ab/(a+b) of the range a to b that the runs'
capacitance per micron spans, which keeps the largest relative error over
those runs smallest. The RC correlation guide (section Fitting the layer RC)
gives the command.

The capacitance per micron of a layer depends on how much of its wire runs
beside another net's wire on the next track. The fit therefore also reports,
per layer, a model C = c0 L + c1 P + c2 N over every wire segment, where L
is the segment's length, P the length that has such a neighbour (both sides
summed) and N the segment count. Fitted on the three runs, M7 wire costs
0.127 fF/um in the open and 0.073 fF/um more for each micron beside a
neighbour. M2 to M4 carry 136,000 to 234,000 um each and M5 and M6 about
25,000 and 41,000 um. Their neighbour shares move by less than 2 points from
run to run, except M6 (68.3 to 74.1%, so 0.1753 to 0.1797 fF/um). M7
carries only about 1,000 um, and about 40% of it is SRAM read data of the
tail and line buffers. In run signoff-05, 51 read data nets ran 694 um on M7
at 0.167 and 0.172 fF/um (tail and line buffer), and in run signoff-06, 33
of them ran 468 um at 0.143 and 0.154 fF/um.

.. list-table::
   :header-rows: 1

   * - Run
     - M7 length (um)
     - Beside a neighbour
     - Extracted (fF/um)
   * - signoff-04
     - 988
     - 37.2%
     - 0.1568
   * - signoff-05
     - 1,267
     - 53.0%
     - 0.1674
   * - signoff-06
     - 1,075
     - 38.3%
     - 0.1540
   * - signoff-07
     - 1,264
     - 48.0%
     - 0.1638
   * - signoff-08
     - 1,024
     - 53.9%
     - 0.1720

The figures of runs signoff-07 and -08 were measured on their final
layouts after the fit. No M7 signal wire lies on the track next to an M7
power strap in runs signoff-04 to -06, and 15% of the M7 length passes under the M8 straps in each of them, so
neither moves the figure. Each run in turn was held out, fitted on the other
two and judged with the check's 5% limit:

.. list-table::
   :header-rows: 1

   * - Held out
     - M2 to M6, largest error
     - M7
     - M7 from the model on the run's own share
   * - signoff-06
     - +0.2% (M5)
     - +5.1%, fails
     - +2.0%
   * - signoff-05
     - +1.9% (M6)
     - -7.2%, fails
     - -0.6%
   * - signoff-04
     - -1.8% (M6)
     - +2.3%
     - -1.4%

The model holds on a run that it was not fitted on, and M2 to M6 hold with
one value each. M7 does not, because no single value follows the neighbour
share. The committed values were fitted on all three runs:

.. list-table::
   :header-rows: 1

   * - Layer
     - ohm/um
     - fF/um
     - Error on signoff-04, -05, -06
   * - M2
     - 30.90
     - 0.1717
     - +0.1%, -0.0%, -0.1%
   * - M3
     - 32.33
     - 0.1528
     - -0.1%, +0.1%, -0.1%
   * - M4
     - 18.23
     - 0.1736
     - -0.3%, +0.3%, +0.0%
   * - M5
     - 19.12
     - 0.1470
     - +0.2%, -0.2%, +0.2%
   * - M6
     - 11.90
     - 0.1775
     - -1.2%, +1.2%, -0.1%
   * - M7
     - 12.56
     - 0.1604
     - +2.3%, -4.2%, +4.2%

On the model, 0.1604 fF/um meets the 5% limit on M7 while its neighbour
share stays between about 34% and 56%. A layout outside that band fails the
check on M7 with these values, although M7 holds 0.2% of the wire
capacitance, so the global-route stage now sets M7 from the share (see M7
from the global route).

The values were not fitted on runs signoff-07 and -08. On run signoff-07's
layout the check read M2 to M6 within 1.2% of the extraction and M7 at
2.1% under it on 1,264 um. On run signoff-08's layout it read M2 to M6
within 2.4% (M6) and M7 at 6.7% under the extraction on 1,024 um, where the
extraction gave 0.1720 fF/um, more than on any fitted run, so the check
fails on M7. That layout's M7 wire has a neighbour on 53.9% of its
length, the highest share of all five runs. The global-route estimate put
all 500 worst setup endpoints within 25 ps of sign-off (median -0.7 ps,
-13.5 to +19.0 ps).

An extraction drops the segment that would close a wire loop, such as a
pin that the router reaches on two paths, and the split now leaves out what
sign-off's extraction drops (RC correlation guide, section Capacitance by
layer). On run signoff-07 this took net ``_16598_`` from 1.0922 fF to
sign-off's 1.0309 fF. On run signoff-08, with 42 segments (0.80 fF) left
out, the split extraction item still failed on two of the 120,825 nets,
while the totals agreed within 0.001%:

.. list-table::
   :header-rows: 1

   * - Net
     - Split
     - Sign-off
   * - ``u_vfilter.g_lane[0].g_channel[3].u_filter_channel.coarse[31]``
     - 0.7588 fF
     - 0.6978 fF
   * - ``tail_write_data[213]``
     - 0.5870 fF
     - 0.5359 fF

Each of the two nets runs on the M3 track next to a short M3 wire of
another net that sign-off's extraction drops (``net16142`` at x 49.653 um,
y 92.29 to 92.84 um, and ``net16430`` at x 249.993 um, y 51.88 to 52.34 um).
A coupling capacitance is held on both nets, so sign-off loses the
neighbour's side with the dropped wire, while the split kept it. The
neighbour's side was 0.0512 fF on ``coarse[31]`` and 0.0435 fF on
``tail_write_data[213]``. The split now takes that coupling off the
neighbour's segment too, which on run signoff-08 took 0.411 fF off 49 nets:

.. list-table::
   :header-rows: 1

   * - Net
     - Split before
     - Split now
     - Sign-off
   * - ``u_vfilter.g_lane[0].g_channel[3].u_filter_channel.coarse[31]``
     - 0.7588 fF
     - 0.7076 fF
     - 0.6978 fF
   * - ``tail_write_data[213]``
     - 0.5870 fF
     - 0.5435 fF
     - 0.5359 fF

The remaining 0.010 and 0.008 fF were not traced. Run signoff-08's split
item now passes with no net off and the totals within 0.001%, and run
signoff-07's still does (0.514 fF off 71 nets, no net off).

The route and finish stages extract with the platform's rules and its via
resistance (17.2 ohm for V1 to V3, 11.8 ohm for V4 and V5, 8.2 ohm for V6 and
V7, 6.3 ohm for V8), write the SPEF and time each corner on it. They read the
constraints after the parasitics, so the port budgets count from the
register nearest the mean clock arrival on the extracted wires, as in
sign-off. On the layout of run signoff-01, the extraction within the session
left the slow corner unannotated and read 85.7 ps of setup slack where
sign-off read -12.5 ps. Read per corner from a SPEF with via resistance, the
same layout gave a worst hold slack of -27.8 ps, as sign-off did, and the
setup paths differed only by the port reference register, which the
constraints had picked before the parasitics were read (16.6 ps earlier).

On the final layout of run signoff-02, the worst setup path
(``m_axi_wready`` to ``u_write_back.w_hold_data[0][196]_reg``) read +22.3 ps
on global routes and -22.0 ps on sign-off's extraction. The data path was
46.8 ps faster in the estimate, 39.5 ps of it on the wire from the
``BUFx10`` that drives 82 loads of the hold register to its farthest load
(88.1 ps against 127.6 ps for that wire and the gate behind it), although
the net's total capacitance agreed within 2%. The clock paths were slower in
the estimate, by 22 ps on the ``clk`` port's own net to the root buffer and
by about 16 ps more over the write-back branch, and the port reference
register became one 41 ps later. A wide net of many loads is therefore the
case that the estimate reads too fast, and a clock net the case that it
reads too slow. These paths were timed in the sessions of
``scripts/rc_correlation/slack.tcl``, with one path reported in place of
the endpoint table.

On run signoff-06's final layout the global-route estimate read 472 of the
500 worst setup endpoints within 25 ps of sign-off (94.4%, where 95% is
needed), and 471 with the values above. The paths to 27 of the 28 endpoints
outside 25 ps, all in the filters' arithmetic, and to 79 of the rest were
timed again on both parasitics, in sessions like those of ``slack.tcl`` with
full path reports:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Slack, estimate less extracted
     - Data path
     - Clock, after reconvergence
   * - 15 in ``u_hfilter`` outside 25 ps
     - -28.4 ps
     - +27.1 ps
     - +1.5 ps
   * - 12 in ``u_vfilter`` outside 25 ps
     - -28.6 ps
     - +26.3 ps
     - +3.1 ps
   * - 65 in ``u_write_back`` within 25 ps
     - -5.4 ps
     - +1.5 ps
     - +4.6 ps

The figures are medians, and a positive delay is slower in the estimate. On
the filter paths all of the data path error is gate delay (+28.9 ps over 21
stages, while the wires read 1.4 ps faster), from loads a median of 10.5%
over the extracted ones. The 140 nets driven on those paths hold 84.9 fF of
extracted wire and 123.4 fF in the estimate. The global router's own length
of them is 2% short of the routed 599 um, but the estimator adds a wire on
M2 from every pin to the centre of its gcell (0.57 um here), and those wires
carry 27.2 fF. The remaining 13.1 fF arise because these short nets extract
at 0.142 fF/um, below the layer values. The wires also lie more on M2 and
less on M4 than routed, with about half the vias, which makes them faster,
not slower.

The clock reaches the registers about 30 ps later in the estimate, 20 ps of
it on the ``clk`` port net, whose double-spacing rule gives 0.118 fF/um
where the estimate uses M4's 0.173. Taken at the layer values, the routed
length of the 40 root nets with that rule reads 40% over their extraction,
and that of the other 738 clock nets 5.6%. Most of that delay is common to
launch and capture, so it costs a setup path only a few ps.

Against run signoff-05 on the same endpoints, the ``u_hfilter`` clock part
moved from -5.0 to +1.5 ps and the ``u_vfilter`` data paths from +14.0 to
+26.3 ps, which took those endpoints past 25 ps. The write-back data paths
moved from 3.5 ps fast to 1.5 ps slow, which shifted the median. No flow
setting removes the filter error, since this OpenROAD build offers no
command for the gcell size and a lower layer capacitance would break the
per-layer figure above. The global-route layer adjustment was tried in the
check's estimate session on the same layout: 0.10 and 0.40 in place of 0.25
gave 474 and 462 of the 500 endpoints within 25 ps. The adjustment also
steers the detailed router's guides, and 3 endpoints do not reach 95%, so it
stays at 0.25.

M7 from the global route
~~~~~~~~~~~~~~~~~~~~~~~~

The M7 figure can be made to hold in two ways. The share could be fixed by
design, for example with a double-spacing rule on every net that reaches
M7. The flow lets every signal net onto M7, so such a rule would reach
routing on all layers and could be judged only on a new routed run. The share
can also be predicted from the run's own global route, before detailed
routing, and that can be judged on the saved global routes of runs
signoff-07 and -08. The flow takes the second way.

After the last incremental global route, the global-route stage measures
the share of the M7 guide length that lies in a gcell column with another
net's M7 guide, scales it to a neighbour share s and sets M7 to
0.12597 + 0.07825 s fF/um. The line was fitted by least squares on the
five-run table above without run signoff-08, so on the committed figures of
runs signoff-04 to -06 and on run signoff-07's layout. The scale (0.8094)
was fitted on run signoff-07 alone, the only fitted run with a saved global
route. The stage's setup and hold repair still run on the committed M7
value, and its reports and the RC correlation check on the predicted one.
M2 to M6 keep the committed values. The stage was run again with this
addition on run signoff-08's ``5_cts.odb``. It wrote M7 at 0.1677 fF/um, the
value that the saved route of that run gives, and its summary figures were
those of run signoff-08.

.. list-table::
   :header-rows: 1

   * - Run
     - Guide share
     - Predicted share
     - Measured share
     - Flow (fF/um)
     - Extracted (fF/um)
     - Error
   * - signoff-07, fitted
     - 59.3%
     - 48.0%
     - 48.0%
     - 0.1635
     - 0.1638
     - -0.2%
   * - signoff-08, held out
     - 65.9%
     - 53.4%
     - 53.9%
     - 0.1677
     - 0.1720
     - -2.5%

The RC correlation check was run on both layouts with the M7 value that
the prediction gives from each run's saved global route (``6_grt.odb``). It
passed on both. M7 read -0.2% on run signoff-07 and -2.5% on run signoff-08,
where the committed value had read -2.1% and -6.7%, and M2 to M6 were
unchanged. The global-route estimate kept all 500 endpoints within 25 ps on
both runs (median -2.9 and -0.7 ps).

The line alone, on run signoff-08's measured share, reads -2.2%, so most of
what remains on that run lies outside the share. The guide statistics of
both runs were looked at when the measure was chosen, and only the scale and
the line were fitted. With one run to fit the scale on and one to judge it,
the prediction rests on little data, and the final run is the next run that
it was not fitted on. The stage's M7 value moves by 0.0078 fF/um for every
10 points of predicted share, so an error of about 5 points in the
prediction costs about 2.4% on M7.

Stage margins
-------------

Each stage repairs its slack to a margin above zero, because the next
estimate of the same paths moves. The place, tree and global-route stages
read their margins from ``scripts/stage_drift/margins.csv``, the same table
that the ``stage-drift`` check judges. The margins in force are:

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - Setup margin
     - Hold margin
   * - place
     - placement, ideal clocks
     - 130 ps, with a stage target of -47 ps
     - 53 ps, judged against the estimate only, since placement repairs no hold
   * - cts
     - placement, propagated clocks
     - 61 ps
     - 10 ps, and 22 ps on tap links
   * - grt
     - global routes
     - 44 ps
     - 12 ps, 17 ps on tap links and 22 ps at the SRAM inputs

A tap link is a scan link whose two flops hang under different trunk taps
(Hold margins below). The SRAM inputs keep 10 ps more hold margin at grt.
Both extras are set in the repairing session alone, as extra hold
uncertainty on the capturing flops' or the twelve macros' clock pins, and
the stage's figures and reports use the constraints' own uncertainty. In run
signoff-03 the tail buffer's SRAM inputs lost about 10 ps of hold from
global route to the routed extraction and ended at +0.02 ps. A first
attempt of run signoff-04 with 20 ps for every endpoint took in 7,683
endpoints, most of them scan links, and was stopped during hold repair.

Endpoint drift
~~~~~~~~~~~~~~

The check takes the 500 worst setup endpoints and the 500 worst hold
endpoints at sign-off (mode ``func``, worst over SS and FF) and times each
stage database again in a session that reads it as the stage does: ideal
clocks at placement, placement parasitics at the tree stage and the
database's global routes at the global-route stage, on the flow's slow and
fast corners. The drift of an endpoint is its stage slack less its
sign-off slack.

Each margin covers the 99th percentile (nearest rank) of that drift. A
setup margin is the largest 99th percentile of runs signoff-04 to -09 and
retimed-10 plus 10%, rounded up to a whole ps; the 10% is for the spread from one run to
the next. A hold margin is the largest 99th percentile of the runs on the
present clock structure, rounded up, without the 10% (Hold margins). Hold
margins have no headroom for the spread from one run to the next: between
runs signoff-08 and -09 the tree-stage hold drift rose by 4.8 ps. The worst endpoint is not the basis, for
three reasons. It is a single path (the worst placement drift was 92.7,
260.0, 251.1 and 162.5 ps in runs signoff-04 to -07). A margin applies to
every endpoint of the stage. And the routed repair mends setup and hold
again on its own extraction, which matches sign-off's, so an endpoint
beyond the percentile that misses there is repaired before sign-off. The
check lists such endpoints by name.

Hold margins
~~~~~~~~~~~~

The hold margins of the tree and global-route stages come from runs
signoff-09, retimed-10 (run signoff-10's stage databases), signoff-11 and
signoff-12, which are the runs on the present clock structure: the clock entry
buffers, the trunk with its taps, and a copy of each clock gate in every
trunk column. Runs signoff-04 to -08 had no taps or gate copies, so their
scan links hung under other branches and their drift does not describe the
present tree. They stay in ``runs/`` but not in ``DRIFT_RUNS``.

Two rules shape the figures. Hold drift is counted only on endpoints that
the stage left at or above the margin that it repaired them to in that run
(each kept run's ``stage_margins.csv``), because an endpoint that the
repair left short shows no drift. In runs signoff-10 and -11 the tree
stage's repair stopped after one sweep (RSZ-0064) and left the credit
queue links at -1 to +2 ps, so their unfiltered tree drift read low (9.4
and 6.9 ps). And a tap link is judged by its drift less its extra margin.
In run signoff-09 the 90 tap links among the judged hold endpoints drifted
up to 21.7 ps at the tree stage, where the rest drifted 9.9 ps at most,
because the two flops share only the trunk root and the routed branches of
two taps differ in coupling and layers in ways that neither estimate sees
(run hold-01). The reorder of the chains along the tree leaves 24 such
links (run reorder-01), and each keeps 12 ps more at the tree stage and
5 ps more at global route, the worst tap link drift less the rest's.

.. list-table::
   :header-rows: 1

   * - Stage
     - p99, signoff-09
     - p99, retimed-10
     - p99, signoff-11
     - p99, signoff-12
     - Margin
   * - cts hold
     - 9.5 ps (335 counted, 165 short)
     - 5.6 ps (129, 371)
     - 9.1 ps (127, 373)
     - 4.9 ps (499, 1)
     - 10 ps
   * - grt hold
     - 11.4 ps (499, 1)
     - 9.5 ps (481, 19)
     - 6.2 ps (485, 15)
     - 4.3 ps (494, 6)
     - 12 ps

Each margin is the largest of these rounded up to a whole ps, as for
setup but without the 10%. Runs signoff-09 to -11 were built at 21 and
17 ps, which a scan link under one leaf (about 18 ps of hold at FF with no
buffer) could not meet, so the tree stage buffered nearly every link. Run
signoff-12 was built at 10 and 12 ps, and its stages left only 1 and 6 of
the judged hold endpoints short of the margin, where the earlier runs left
up to 373. The figures are from ``scripts/stage_drift/stage_drift.py`` on
the kept tables of the four runs.

Port-path share at placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At placement the clocks are ideal, so a path that starts or ends at a port
budget sees none of the latency that the tree later adds. The budgets count
from the port reference register (integration guide, Port timing), whose clock
arrives at the insertion delay L. With the clock derates of sign-off
(5% late on the launch, 5% early on the capture), a path from a register
clocked at L late to one clocked at L early loses 0.05 L + 0.05 L = 0.10 L
against the ideal clocks of placement, before any skew between the two.
L is the undrated insertion delay: the derates act on it once, in the
timing of each run, and are not applied again to a latency that already
carries them. The planned L of ``clk`` at SS is 509 ps (Clock plan,
insertion delay, from run tree-01 and 508.9 ps at global route in run
signoff-09), so the port-path share is 0.10 x 509 = 50.9 ps.

Up to run signoff-10 the placement setup margin took that share (51 of
130 ps). From commit 4959d0f the placement estimate carries it instead:
while the clocks are ideal, ``at_mean_arrival`` returns no reference pin,
and the function constraints then add the share to every setup port
budget (50.9 ps on ``clk``, and 19.7 ps on ``hclk`` from its 196.5 ps at
global route in run signoff-10). Placement then repairs the port paths for
the share, and only there, where a margin would have asked it of every
endpoint. With the tree built, the budgets are the specification's.

In runs signoff-07 to -10 the endpoints at the placement setup percentile
are the write-back registers behind ``m_axi_wready``, which are port paths.
In runs -04 to -06 the same registers stand among the six that drifted
most, beside ``u_axi_read.ar_ready_reg`` and, as the single worst in runs
-05 and -06, the horizontal filter's clock gate, which is not a port path.
On run signoff-10's layout the worst of them, ``m_axi_wdata[89]_reg``,
drifted 139.0 ps (164.1 ps at placement, 25.0 ps at sign-off). Its sign-off
path at SS launches from the port reference register at 517.6 ps
(late-derated) and captures at 454.1 ps (early-derated): 63.5 ps of clock,
of which 48.6 ps is the share at these two arrivals and 14.9 ps the
reference register's later arrival. A further 69.7 ps at SS is three hold
buffers that the tree and global-route stages put on the input's stem,
ahead of the input buffer, for the short paths from ``m_axi_wready`` at
FF; placement does not see them. Timed with the share in the estimate,
that layout's placement setup drift is 85.9 ps at the 99th percentile
(run retimed-10), within the 130 ps margin with 44 ps to spare. The margin
is not lowered to the fitted 95 ps (86 ps plus 10%), because a smaller
margin changes the slack that the drift was measured on.

.. list-table::
   :header-rows: 1

   * - Stage
     - Side
     - p99, -04
     - p99, -05
     - p99, -06
     - p99, -07
     - p99, -08
     - p99, -09
     - p99, retimed-10
     - Margin
   * - place
     - setup
     - 74.4 ps
     - 86.1 ps
     - 76.2 ps
     - 109.7 ps
     - 117.2 ps
     - 120.1 ps
     - 85.9 ps
     - 130 ps (share in the estimate; fitted 95 ps, floor 130 ps)
   * - place
     - hold
     - 48.3 ps
     - 52.5 ps
     - 45.5 ps
     - 35.3 ps
     - 33.9 ps
     - 29.7 ps
     - 32.5 ps
     - 53 ps
   * - cts
     - setup
     - 14.8 ps
     - 22.3 ps
     - 18.1 ps
     - 52.7 ps
     - 51.2 ps
     - 50.7 ps
     - 54.8 ps
     - 61 ps
   * - cts
     - hold
     - 15.3 ps
     - 17.7 ps
     - 14.2 ps
     - 12.3 ps
     - 16.0 ps
     - 20.8 ps
     - 9.4 ps
     - 21 ps
   * - grt
     - setup
     - 1.1 ps
     - 2.4 ps
     - -1.4 ps
     - 39.9 ps
     - 37.0 ps
     - 21.2 ps
     - 25.8 ps
     - 44 ps
   * - grt
     - hold
     - 11.8 ps
     - 13.7 ps
     - 13.0 ps
     - 10.6 ps
     - 9.5 ps
     - 16.3 ps
     - 14.3 ps
     - 17 ps

The figures are from the ``stage_drift.rpt`` of each run (runs signoff-08
and -09 in their run folders), and the endpoint tables that the check reads
for the earlier runs are kept in ``runs/signoff-04`` to ``runs/signoff-10``
and ``runs/retimed-10``.

Run signoff-07 was built with the margins of runs signoff-04 to -06 (87, 23
and 5 ps of setup) and drifted beyond them on setup at every stage (127,
443 and 481 of its 500 endpoints at place, cts and grt), and its setup
drift set the setup margins of run signoff-08. Its endpoints beyond the old margins
were the write-back registers behind ``m_axi_wready`` (``m_axi_wdata``,
``w_hold_data``, ``tag_room_reg``, ``write_idle_reg``), whose input budget
counts from the port reference register. On the routed layout that
register's clock arrives 62 ps after the write-back branch's. Why the tree
and global-route estimates move further from the extraction on them with
that run's tree was not analysed.

Run signoff-08 stayed within its margins (110, 53 and 40 ps of setup) at
every stage and side but placement setup. There 24 of its 500 endpoints drifted beyond 110 ps,
all of them write-back registers: ``write_idle_reg`` by 133.6 ps (176.0 ps
at placement, 42.4 ps at sign-off), and 11 ``m_axi_wstrb``, 11
``w_hold_data`` and one ``m_axi_wdata`` register by 110 to 117 ps. A
placement setup margin of 118 ps would have covered all five runs.
Repairing to 110 ps, the placement stage ended at -0.6 ps with ideal
clocks, within its target of -47 ps.

Run signoff-09, the first full run with the trunk and the global route's M7
value, was built with the same margins. Its p99 drift passed them at
placement hold and at tree and global-route setup and went beyond them at
placement setup (120.1 ps, 36 write-back registers beyond 110 ps), tree
hold (20.8 ps) and global-route hold (16.3 ps). The hold endpoints beyond
are the scan links into ``u_hfilter.u_credit_queue.entry``, the same that
its routed extraction left up to 1.4 ps short and that ended at +0.3 ps at
sign-off. Its drift set the present margins.

Run signoff-10, the first built with the present margins, stayed within
them at every stage and side but placement setup, where its p99 drift read
136.8 ps against 130 ps (24 write-back registers beyond, the worst
``m_axi_wdata[89]_reg`` by 139.0 ps). Those endpoints' placement slack
stayed near run signoff-09's (164.1 against 167.0 ps for the worst) while
their sign-off slack fell (25.0 against 44.8 ps), and the median drift of
the 500 rose from 87.8 to 109.3 ps. The path of the worst (Port-path share
at placement) shows why: 48.6 ps of share, 14.9 ps of later arrival at the
reference register and 69.7 ps of hold buffers on the input's stem that
placement does not see. Its hold drift (32.5, 9.4 and 14.3 ps) and tree and
global-route setup drift (54.8 and 25.8 ps) lay within the margins. Timed
again with the share in the placement estimate (run retimed-10), its
placement setup drift is 85.9 ps, and that table and run signoff-10's tree
drift set the present margins.

Run signoff-12, built at the present margins, stayed within every one:
setup 78.9, 47.9 and 15.1 ps and hold 29.7, 4.9 and 4.3 ps at place, cts
and grt. One judged endpoint, the enable of a clock gate copy that the tree
stage makes (``u_fetch.u_clock_gate.u_icg_column6/ENA``), has no placement
endpoint. The check times such a pin at the gate it was copied from, and it
drifted 187.6 ps, a gating check against an ideal clock, beyond the
percentile.

The margins have changed with the runs:

.. list-table::
   :header-rows: 1

   * - Runs
     - Setup at place, cts, grt
     - Hold at place, cts, grt
     - Judged by
   * - signoff-01 to -06
     - 0, 10 and 5 ps
     - none, 15 and 10 ps (20 ps at the SRAM inputs from signoff-04)
     - worst slack against sign-off's worst
   * - signoff-07
     - 87, 23 and 5 ps
     - 53, 18 and 14 ps (24 ps at the SRAM inputs)
     - p99 endpoint drift of signoff-04 to -06
   * - signoff-08 and -09, from commit 8f4882c
     - 110, 53 and 40 ps
     - 53, 18 and 14 ps (24 ps at the SRAM inputs)
     - p99 endpoint drift of signoff-04 to -07
   * - from commit 69e3e44
     - 130, 58 and 44 ps
     - 53, 21 and 17 ps (27 ps at the SRAM inputs)
     - p99 endpoint drift of signoff-04 to -09, plus 10% on setup, and the derived port-path share at placement
   * - signoff-11, from commit 4959d0f
     - 130, 61 and 44 ps, the port-path share in the placement estimate
     - 53, 21 and 17 ps (27 ps at the SRAM inputs)
     - p99 endpoint drift of signoff-04 to -09 and retimed-10, plus 10% on setup, never below the margin repaired to
   * - signoff-12, from commit 98c61af
     - 130, 61 and 44 ps
     - 53, 10 and 12 ps (22 and 17 ps on tap links, 22 ps at the SRAM inputs)
     - setup as before; hold from the p99 drift of signoff-09, retimed-10 and signoff-11, counted on endpoints left at their margin, tap links and SRAM inputs less their extra; covers signoff-12

Worst slack against worst slack hides the endpoints that drift further. In
run signoff-05 the outputs ``m_axi_wvalid`` and ``m_axi_rready``, on paths
from the second reset synchronizer flop, read 38 to 42 ps more slack in the
global-route estimate than in the extraction, while the stage's worst
drifted within its 5 ps margin. The worst-against-worst drift of runs
signoff-01 to -06 is in their run records.

Routed repair
-------------

The routed repair stage works on the flow's own extraction, which matches
sign-off's. It mends setup by swapping cells to a faster Vt first, which
keeps their footprint, pins and wires, because on the routed layout of run
signoff-02 every incremental detailed route stopped with DRT-1231 on the
scan enable pin of an unchanged flop. On run signoff-06's layout probe
eco-01 found the cause: the routed stage's wires are split at the edges of
the router's first-iteration squares (7 global-route cells), and where such
a split end lies inside a pin whose access points all lie beyond the edge,
the repair's first iteration takes in the pin without an access point. The
stage therefore takes the wires off such nets before it routes (15 on that
layout: three SDFHx1 SE pins and 12 SRAM outputs).

A pin over its slew, load or fanout limit gets its driver swapped to SLVT
in the same session. Where the swaps meet setup and hold and leave no pin
over a limit, the repair session only writes them to ``7_eco_swaps.txt``,
and ``flow/eco_swap.tcl`` makes them on ``7_route.odb`` as read, checks that
no net has lost its wires and writes ``7_eco.odb``. This is needed because
the resizer takes the wires off every net that it touches, the nets of a
swapped cell too (77 nets on signoff-02's layout, which sign-off's lvs
check found open). The swap session reads the port register clock pins
from ``7_eco_port_pins.txt``, which the repair session writes.

Otherwise the stage takes the branch with new cells and wires. A net with a
load still over its limit gets a ``BUFx4`` at the middle of its loads, since
``repair_design`` stopped with RSZ-0074 on the layouts of runs signoff-03
and signoff-07. Setup and hold are then repaired (5 ps of setup margin and
none for hold), the new and resized cells are legalized with the others
locked, and the changed nets and the nets that end on a first-iteration
edge inside a pin are routed again.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Routed repair
   * - signoff-02
     - its own
     - 27 Vt swaps took setup from -30.3 ps to +5.4 ps with nothing to reroute
   * - signoff-07
     - its own
     - nine Vt swaps took setup to +9.3 ps, and the swap-only path of that commit left 16 loads of one net at up to 337.6 ps against 320 ps
   * - eco-02
     - signoff-07's
     - one ``BUFx4`` at the middle of that net's 29 loads, 32 nets routed in 25 minutes on 8 threads with no marker and no DRT-1231, sign-off's electrical check passed
   * - signoff-08
     - its own
     - no endpoint missed and no pin was over a limit (setup +13.9 ps, hold +5.5 ps), so no swap was made and ``7_eco.odb`` is the routed layout unchanged

An incremental route needs about the memory of a full route, because the
router's first iteration covers the whole die: 33 to 35 GB on 4 threads in
probe eco-01 and a peak of 45.3 GB on 8 threads in run eco-02, against
a peak of 36.3 GB for the whole detailed route of run signoff-08 (52.5
minutes on 8 threads). No other job may run beside it.

To reach the branch with new cells on a layout that needs no repair, set
``ECO_TEST_BUFFER`` to nets to buffer beside their driver and
``ECO_TEST_RESIZE`` to pairs of a cell and its new master.
``scripts/eco_route/run.sh`` does so and checks the routed result for the
test cells, nets without wires and router markers.

Hand-off views
--------------

``make views`` writes the views that integration places and times the block
with into ``build/mipgen/views``, all from the final layout. Every file has
a make rule of its own, so you can rebuild one view without the others.

.. list-table::
   :header-rows: 1

   * - File
     - Written by
     - Contents
   * - ``mipgen_slow.lib``, ``mipgen_typical.lib``, ``mipgen_fast.lib``
     - ``flow/views.tcl`` and ``flow/views_ports.tcl``, a session of each for every corner, then ``flow/views_liberty.py``
     - timing model at SS, TT and FF in mode ``func`` on the final SPEF, with the port drivers left out, ``pg_pin`` groups for ``VDD`` and ``VSS`` and a limit on every signal pin
   * - ``mipgen_func.sdc``, ``mipgen_shift.sdc``
     - ``flow/views_sdc.tcl``, one session for each mode
     - the mode's constraints as ``write_sdc`` writes them, read on the final layout with its extraction at SS, TT and FF
   * - ``mipgen.lef``
     - ``flow/views_lef.tcl``
     - abstract with the occupied layers bloated
   * - ``mipgen.v``, ``mipgen.spef``
     - ``flow.mk``
     - copies of ``final.v`` and ``final.spef``, which the final stage writes with ``final.odb``
   * - ``mipgen.gds``
     - ``flow.mk``
     - copy of ``final.gds``, in which the SRAM macros stay abstract

Each Liberty model is written in a session of its own, because with several
corners loaded the fast model took the slow corner's clock-to-output
delays. One SPEF serves every corner, because sign-off extracts the layout
once, with one rule file, and times SS, TT and FF on that extraction.

Supplies and port limits
~~~~~~~~~~~~~~~~~~~~~~~~

``write_timing_model`` lists ``VDD`` and ``VSS`` as signal inputs and writes
no pin limits. ``flow/views_liberty.py`` therefore rewrites its output. It
replaces the two pins with ``pg_pin`` groups (``primary_power`` and
``primary_ground``), maps ``VDD`` at the model's nominal voltage (0.63 V at
SS, 0.70 V at TT, 0.77 V at FF) and ``VSS`` at 0 V, names both as the
related supply pins of every signal pin, and adds the limits below. The
supplies and their types come from the final database.

.. list-table::
   :header-rows: 1

   * - Limit
     - Pins
     - Value
     - Source
   * - ``max_transition``
     - every input, ``clk`` and ``hclk`` among them
     - the slew at the pin when a ``BUFx4_ASAP7_75t_L`` drives it with 10 fF on the port, on the final SPEF at the model's corner
     - ``set_driving_cell`` and ``set_load`` in ``constraints/interface.sdc``, which are the limits file's port driver and ``load_ff``
   * - ``max_capacitance``
     - every output
     - the pin's own capacitance in the model and 10 fF
     - ``load_ff`` in the limits file (``timing.port`` ``*``)

The block's timing holds only while integration drives and loads the pins
no harder than the block's own constraints do, and these limits state that
in the model. OpenSTA counts an output's own capacitance (the port wire
inside the block, up to 9.07 fF on ``m_axi_wdata[128]``) into the load that
it checks, so the limit is that capacitance and 10 fF, and a 10 fF load at
the top meets it exactly. The slews are read in ``flow/views_ports.tcl``,
apart from the model. OpenSTA crashed when the drive was set again after
``write_timing_model``, and a timing update before that command raised
every input capacitance of the model by the 10 fF port load.

Results
~~~~~~~

On a copy of run signoff-08's final database, ``make -j2 views`` at commit
fa03965 wrote all nine files in 8 min 16 s, with no session above 4.3 GB.
The final database was held as built (``make -o build/mipgen/final.odb``),
because the scan settings in ``design/mipgen/block.tcl`` had changed since
that run and would have redone every stage. The three models as the writer left them, the abstract, the netlist,
the SPEF and the GDS are byte for byte those of run signoff-08, and the two
SDCs differ from that run's only in the order of the SRAM macros' derate
lines. ``make views-check`` passed at SS, TT and FF. Run signoff-08's own
views passed the read-back of that time, which did not look at supplies or
limits, and they fail it now with six misses a corner.

.. list-table::
   :header-rows: 1

   * - Views from run signoff-08's final database
     - SS
     - TT
     - FF
   * - ``max_transition``, 332 inputs (ps)
     - 37.15 to 85.73
     - 24.67 to 55.74
     - 18.19 to 39.16
   * - ``max_transition`` of ``clk`` (ps)
     - 44.50
     - 29.81
     - 22.15
   * - ``max_capacitance``, 433 outputs (fF)
     - 10.21 to 19.07
     - 10.21 to 19.07
     - 10.21 to 19.07

The widest slews are on ``ahb_hwdata``, the inputs with the largest load
(85.73 ps on ``ahb_hwdata[14]`` at SS, whose model capacitance is
15.22 fF).

The block's own constraints source ``constraints/interface.sdc`` and
sign-off's clock-arrival procedures (``at_mean_arrival``), which
integration does not have. ``write_sdc`` resolves every value, and the
session stops if the written file still sources a file, names one of those
procedures or creates no clock. It names each library cell without its
library, so that the file serves with any one corner's Liberty loaded, and
drops the repeated derates and the loads on the supply ports. Each port
budget still counts from the register clock pin nearest the clock's mean
arrival at all three corners (``-reference_pin``), which the abstract and
the Liberty model do not contain, so integration restates the budgets at
the top (Integration notes, Hand-off views).

Sign-off
--------

``make signoff`` builds the layout from the RTL to GDS and the hand-off
views, runs ``signoff run signoff/mipgen.toml`` with every check in both
modes, and then the project's own checks, each of which fails on a check
that can't run:

.. list-table::
   :header-rows: 1

   * - Target
     - Check
   * - ``check-floorplan`` on ``final.odb``
     - utilization, macros, keep-outs, pin sides, routing layers, SLVT share, chains
   * - ``scan-shift``
     - traces every chain in ``final.v`` against ``scan_chains.rpt`` and shifts a pattern through all eight at once in Verilator
   * - ``reset-xsim``
     - a four-state Icarus simulation of ``final.v`` in which no AXI valid or ready output, ``ahb_hreadyout``, ``ahb_hresp`` or ``irq`` is unknown after reset
   * - ``clock-slew``
     - the slew at every clock tree pin in both modes at SS, TT and FF, against 60 ps
   * - ``rc-correlation``
     - total capacitance on M2 to M7 within 5% of sign-off's extraction, and global-route slack within 25 ps on 95% of the 500 worst setup endpoints
   * - ``stage-drift``
     - the stage margins above against the 99th percentile of endpoint drift from each stage to sign-off
   * - ``views-check``
     - the hand-off views read into a top of their own at each corner: outline, pin edges, arcs, both SDCs and the port slack on the block's budgets
   * - ``power-breakdown``
     - splits sign-off's power at the workload by unit and group, within 1% of its total

Each has a test target (``test-scan-shift``, ``test-reset-xsim``,
``test-clock-slew``, ``test-rc-correlation``, ``test-stage-drift``,
``test-views-check``, ``test-power-breakdown``) that passes only if the
check fails on damaged inputs. With ``SIGNOFF_RECORD=1``, the sign-off run writes its figures to
``runs/signoff.csv``.

Run signoff-12, the release 1.2 build, is ``SIGNOFF_RECORD=1 make signoff``
on a clean clone at commit fd8bd94 (its run record). Sign-off gave SIGNOFF
OPEN: 26 checks passed, and the mutants check stayed open with 25 of 30
mutants caught (83.3%, where 85% is needed) and 18 of 20 control mutants.
Every one of the project's own checks passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run signoff-11, release 1.1
     - Run signoff-12, release 1.2
   * - Setup slack, SS
     - +40.8 ps
     - +44.5 ps
   * - Hold slack, FF
     - +5.2 ps
     - +8.1 ps
   * - Clock slew at register clock pins, TT
     - 35.2 ps
     - 34.2 ps
   * - Port skew
     - 16.4 ps (``clk``, SS)
     - 14.7 ps (``clk``, SS)
   * - Slew at every pin
     - 276 ps (SS)
     - 283 ps (SS)
   * - Static IR drop
     - 1.97%
     - 1.97%
   * - Power at the workload
     - 89.59 mW (TT)
     - 88.94 mW (TT)
   * - Cells, routed (fill and taps aside)
     - 124,773
     - 114,128
   * - Standard-cell area
     - 16,344.5 um2
     - 15,560.3 um2
   * - Hold buffers, tree and global-route stages
     - 12,072 and 1,115
     - 1,802 and 667
   * - Global-route overflow and detailed-route markers
     - none
     - none
   * - Detailed routing on 8 threads
     - not recorded
     - 55 minutes, 35.5 GB peak

Power by unit and group
~~~~~~~~~~~~~~~~~~~~~~~

``make power-breakdown`` splits sign-off's power at the workload (TT, mode
``func``) over the top-level units and the cells that the flow added
(``scripts/power_breakdown``). The tables compare run signoff-11, before
the hold buffering was cut, with run signoff-12. Each split lies 0.06%
below sign-off's figure, because 1,792 pins on the macros' read data nets
take no activity from the workload.

.. list-table::
   :header-rows: 1

   * - Group (sign-off's figures)
     - Run signoff-11 (mW)
     - Run signoff-12 (mW)
     - Change (mW)
   * - Clock network
     - 10.580
     - 10.524
     - -0.056
   * - Registers
     - 16.504
     - 16.547
     - +0.043
   * - Combinational
     - 11.471
     - 10.828
     - -0.643
   * - Macros
     - 51.036
     - 51.037
     - +0.001
   * - Total
     - 89.591
     - 88.936
     - -0.655

.. list-table::
   :header-rows: 1

   * - Row of the split
     - Cells, signoff-11
     - Cells, signoff-12
     - Signoff-11 (mW)
     - Signoff-12 (mW)
     - Change (mW)
   * - ``u_line_buffer``
     - 5,832
     - 5,832
     - 40.734
     - 40.765
     - +0.031
   * - ``u_tail_buffer``
     - 2,714
     - 2,715
     - 12.645
     - 12.648
     - +0.003
   * - clock tree
     - 1,485
     - 1,500
     - 10.379
     - 10.304
     - -0.075
   * - ``u_hfilter``
     - 30,271
     - 30,270
     - 7.760
     - 7.767
     - +0.007
   * - ``u_vfilter``
     - 30,316
     - 30,316
     - 4.217
     - 4.199
     - -0.018
   * - ``u_write_back``
     - 10,721
     - 10,722
     - 3.076
     - 3.082
     - +0.006
   * - ``u_fetch``
     - 8,419
     - 8,419
     - 3.046
     - 3.079
     - +0.033
   * - repair buffers
     - 4,504
     - 4,556
     - 2.964
     - 2.875
     - -0.089
   * - ``u_axi_read``
     - 4,558
     - 4,558
     - 1.638
     - 1.636
     - -0.002
   * - ``u_encode``
     - 5,637
     - 5,634
     - 1.031
     - 1.032
     - +0.001
   * - ``u_sequencer``
     - 4,481
     - 4,489
     - 0.960
     - 0.985
     - +0.025
   * - hold buffers
     - 13,187
     - 2,469
     - 0.707
     - 0.117
     - -0.590
   * - port buffers
     - 758
     - 758
     - 0.143
     - 0.158
     - +0.015
   * - ``u_cdc``
     - 620
     - 620
     - 0.108
     - 0.108
     - 0.000
   * - ``u_ahb_regs``
     - 738
     - 738
     - 0.098
     - 0.098
     - 0.000
   * - top-level logic
     - 536
     - 536
     - 0.029
     - 0.028
     - -0.001
   * - ``u_reset_sync``
     - 8
     - 8
     - 0.003
     - 0.003
     - 0.000
   * - Total of the split
     - 124,785
     - 114,140
     - 89.539
     - 88.882
     - -0.657

The hold buffers account for 0.59 mW of the 0.66 mW saved. Each is a
small delay cell on a scan input branch and takes about 0.05 uW in both
runs, so cutting 10,700 of them moved the total by less than 1%. The macros, with 28 mW of stated power in their 51 mW, and the
clock tree dominate, and neither changed.
