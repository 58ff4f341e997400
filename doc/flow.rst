Tenrec-MIPGEN flow guide
========================

The flow takes a block from SystemVerilog RTL to a filled ASAP7 layout, its
GDS and its hand-off views. It is a set of Yosys and OpenROAD Tcl scripts
that make runs stage by stage, and each stage saves a database that the next
one reads. The flow was built on ``mipgen`` and is handed on with it to the
cluster's other blocks. Its stage scripts and technology set-up are frozen,
and each block brings its own settings, floorplan scripts, constraints, RTL
and sign-off configuration. Every figure in this guide comes from the
``mipgen`` run named with it.

Your block
----------

The flow finds your block through ``BLOCK_DIR``. When ``design/`` holds one
folder, ``flow.mk`` and ``flow/settings.tcl`` take that one. When it holds
more, make stops until you set ``BLOCK_DIR``. The folder must be named after
the top module, because ``flow/settings.tcl`` stops when the ``design`` that
``block.tcl`` sets differs from the folder name. The build goes to
``build/NAME``, with the logs in ``build/NAME/logs`` and the reports in
``build/NAME/reports``.

.. list-table::
   :header-rows: 1

   * - File
     - What you provide
   * - ``design/NAME/block.tcl``
     - ``design``, ``rtl_dir``, ``clock_period`` (the synthesis delay target in ps), ``macro_count`` and ``macro_clock``, ``sdc(func)`` and ``sdc(shift)``, ``scan_enable_port``, ``test_ports``, ``scan_in_pattern``, the outline (``core_size``, or ``core_utilization`` and ``core_aspect_ratio``), ``core_margin``, the region, macro and pin settings, the names of the three scripts below, and ``place_density``
   * - ``design/NAME/regions.tcl``
     - sizes the regions from the cell area of their units, sets the macro row's extent for the macro and pin scripts, and writes ``regions.rpt``
   * - ``design/NAME/macros.tcl``
     - places the SRAM macros
   * - ``design/NAME/pins.tcl``
     - places the pins
   * - ``constraints/*.sdc``
     - a file for each mode and the files that both modes source
   * - ``rtl/*.sv``
     - the RTL, with packages named ``*_pkg.sv`` so that synthesis reads them first
   * - ``signoff/``
     - the sign-off configuration, its limits and the list of pending items

Keep the RTL in ``rtl/`` even though ``block.tcl`` names the folder, because
the make rules stamp ``rtl/*.sv`` whatever ``rtl_dir`` says. Every ``.sdc``
file in ``constraints/`` is an input of each timed stage. The project's own
checks in ``scripts/`` hold ``mipgen``'s targets. The floorplan check
(``scripts/check_floorplan.tcl``), for example, expects 12 macros and
``mipgen``'s pin sides, so your block needs checks of its own.

Frozen parts
~~~~~~~~~~~~

The following files are shared by every block and must not be changed for
one of them. A change reaches every block's build, and the content stamps
redo each stage that reads the changed file.

.. list-table::
   :header-rows: 1

   * - Part
     - Files
   * - Stage scripts
     - ``flow/*.tcl`` and the rules in ``flow.mk``
   * - Session set-up and checks
     - ``flow/settings.tcl``, ``flow/open.tcl``, ``flow/checks.tcl``
   * - Technology set-up
     - ``flow/make_tech.py``
   * - Cell lists
     - ``flow/cells/*.txt``
   * - Layer RC
     - ``scripts/rc_correlation/layer_rc.tcl``
   * - Stage margins
     - ``scripts/stage_drift/margins.csv``

The frozen scripts name no unit of ``mipgen``, but they still expect some of
its names and structure. Your block must match these, or the stage named
will stop or go wrong.

.. list-table::
   :header-rows: 1

   * - Expectation
     - Read by
   * - Every flop clocked from one of the clock ports named in ``scan_clocks``
     - ``scan_stitch.tcl``, which stops on a flop clocked from any other port
   * - Clock ports ``clk`` and ``hclk``
     - ``eco.tcl`` and ``eco_swap.tcl``, which hold the port registers of these two clocks
   * - ``scan_chain_count`` chains on ``scan_in[N]`` and ``scan_out[N]``, the first clock's flops on all but one chain for each later clock
     - ``scan_stitch.tcl``, which stops on a missing scan port
   * - Test controls named ``scan_en`` and ``scan_mode``
     - ``eco.tcl`` and ``eco_swap.tcl`` (the other stages take ``test_ports``)
   * - SRAM macros ``fakeram7_128x64`` and ``fakeram_256x64``
     - ``make_tech.py``, whose ``--macros`` default ``flow.mk`` does not override
   * - A macro clock pin named ``clk``
     - ``cts.tcl`` and ``grt.tcl``
   * - Exactly ``macro_count`` macros, each in R0 or MY
     - ``grt.tcl`` counts them, and the macro check stops the floorplan, place and tree stages on any other orientation
   * - ``set_clock_uncertainty -hold VALUE [get_clocks CLOCK]`` for the macro clock in the function mode's SDC, written in that form
     - ``grt.tcl``, which reads it by pattern and stops without it
   * - Clock gates of ``ICGx1_ASAP7_75t_L`` (a cell with a ``GCLK`` pin)
     - ``scan_stitch.tcl``, which keys flops by their gate, ``cts.tcl``, which resizes the gates, and ``clock_trunk.tcl``, which copies every cell with a ``GCLK`` pin on a clock's entry net into the columns

Stages
------

You run each stage with make from the top of the repository, for example
``make grt``, and make builds every stage before it that is out of date.
``make signoff`` builds the layout, the GDS and the views, then runs
sign-off and the project's own checks. Every OpenROAD stage opens through
``flow/open.tcl``, which reads the settings, the technology set-up, the
slow and fast corners (SS and FF, the TT views are not loaded), the
previous stage's database and the wire RC, marks the don't-use cells and
sources the checks. Sessions run on 8 threads, a number pinned in
``flow/settings.tcl`` so that runs repeat. Every stage that reads an SDC
stops on a name in it that matches nothing.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Reads
     - Writes
     - Does
     - Stops on
   * - ``tech``
     - ``flow/make_tech.py``
     - the platform, ``flow/cells``
     - ``build/tech/setup.tcl`` and the copied views
     - writes the run-time set-up (see Technology set-up)
     - a library missing or found twice, a listed cell missing from the views, a cell both listed for use and marked don't-use
   * - ``synth``
     - ``flow/synth.tcl`` (Yosys)
     - ``rtl/*.sv``, the set-up
     - ``1_synth.v``
     - reads the RTL with ``read_slang``, maps adders to Kogge-Stone trees, maps flops to the plain twins of the scan flops and logic for delay at ``clock_period``, ties constants and flattens with unit prefixes
     - a hierarchy error, a failed ``check -assert``
   * - ``floorplan``
     - ``flow/floorplan.tcl``, ``scan_swap.tcl``, ``check_shift.tcl``
     - ``1_synth.v``
     - ``2_floorplan.odb``
     - swaps flops for scan flops, sizes the core, runs the block's region, macro and pin scripts, places taps and ties, then reads the shift mode's names in a session of its own
     - an unconstrained endpoint, unclocked register or loop in function mode, a macro that is not fixed, lies off the core, overlaps another or is turned. The rule deletes the database when the shift session fails.
   * - ``pdn``
     - ``flow/pdn.tcl``
     - ``2_floorplan.odb``
     - ``3_pdn.odb``
     - builds the rails, straps, mesh and macro straps
     - a grid that is not connected, a supply pin off its net
   * - ``place``
     - ``flow/place.tcl``, ``scan_stitch.tcl``
     - ``3_pdn.odb``
     - ``4_place.odb``, ``4_place.png``
     - buffers the scan inputs, the other ports and the high-fanout enables, places for timing, stitches the chains, repairs design and setup, legalizes
     - a placement fault, the constraint, macro and supply checks, SLVT above 35% of the cells
   * - ``cts``
     - ``flow/cts.tcl``, ``clock_trunk.tcl``, ``clock_balance.tcl``, ``macro_clocks.tcl``, then ``cts_repair.tcl``
     - ``4_place.odb``
     - ``5_1_tree.odb``, then ``5_cts.odb``
     - adds an entry buffer at each clock port, resizes the gates, lays the trunk and its taps and copies each gate into every column that holds its sinks, builds the clusters under each copy, balances them with delay buffers, buffers far registers on slow leaf nets, hangs the macros on the tree, then in a new session fixes the tree's cells and repairs setup and hold
     - a placement fault or no register clock pin in the tree session, then the checks of the place stage
   * - ``grt``
     - ``flow/grt.tcl``
     - ``5_cts.odb``
     - ``6_grt.odb``
     - routes globally, repairs slew and load with margins, setup and hold on the global-route parasitics, and routes the changes again
     - no macro hold uncertainty in the SDC, a macro count other than ``macro_count``, a placement fault, the constraint and supply checks, the SLVT share
   * - ``route``
     - ``flow/route.tcl``
     - ``6_grt.odb``
     - ``7_route.odb``, ``7_route.spef``
     - routes in detail on M2 to M7, extracts and times each corner on the SPEF
     - the supply check, a missing router report or SPEF, the SLVT share
   * - ``eco``
     - ``flow/eco.tcl``, then ``eco_swap.tcl``
     - ``7_route.odb``, ``7_route.spef``
     - ``7_eco.odb``
     - the routed repair (see Known limits)
     - an unknown cell or master in the swap list, a swap that would change a footprint, a net left without wires after the swaps, a placement fault, the supply check, no ``7_eco.odb`` at the end
   * - ``final``
     - ``flow/finish.tcl``
     - ``7_eco.odb``
     - ``final.odb``, ``final.def``, ``final.v``, ``final_pg.v``, ``final.spef``, ``final.sdc``, ``final.png``
     - fills the rows, writes the layout and netlists, extracts and times each corner
     - a placement fault, the supply check, a missing SPEF, the SLVT share
   * - ``gds``
     - ``flow.mk`` (KLayout)
     - ``final.def``
     - ``final.gds``
     - streams the layout with the cells' GDS, leaving the SRAM macros abstract since they have none
     - a KLayout error
   * - ``views``
     - ``flow/views.tcl``, ``flow/views_ports.tcl``, ``flow/views_liberty.py``, ``flow/views_lef.tcl``, ``flow/views_sdc.tcl``, a rule for each view
     - ``final.odb``, ``final.spef``, ``final.gds``
     - ``views/NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``, ``NAME_func.sdc``, ``NAME_shift.sdc``, the LEF abstract, netlist, SPEF and GDS
     - writes a timing model in a session for each corner, and each mode's constraints with ``write_sdc`` in a session of its own with SS, TT and FF loaded
     - a session error, a written SDC that still sources a file or calls the port-budget helper, or creates no clock

The route stage logs the router's markers (``route: N violations left by
the router``) and goes on, and neither routed stage stops on its antenna
report. Markers are left to sign-off's routing check. The physical design
guide gives each stage's settings and the reasons for them (Physical design
guide, Running the flow, and Stage settings).

Restarting from a stage
~~~~~~~~~~~~~~~~~~~~~~~

A stage is redone when the content of one of its inputs changes, not its
date. Make keeps an MD5 stamp of every input in ``build/stamps`` and
rewrites a stamp only when the content differs, so a fresh checkout over a
kept build folder redoes only what changed. The previous stage's database is
a plain prerequisite, so once a stage is redone every stage after it
follows. A change to ``flow/settings.tcl`` or ``block.tcl`` redoes the flow
from synthesis. A change to another file that every OpenROAD session reads
(``open.tcl``, ``checks.tcl``, the block's floorplan scripts, the layer RC
or the margin table) redoes it from the floorplan. A change to the cell
lists or ``make_tech.py`` redoes the technology set-up, and the flow from
synthesis when ``setup.tcl`` comes out different. To redo one stage whose
inputs have not changed, delete its database, for example
``build/mipgen/6_grt.odb``, and run the target again. Files sourced from
outside the repository are not stamped, such as the sign-off helper that
``constraints/interface.sdc`` sources, so a change there redoes nothing.
``make flow-clean`` removes ``build/NAME`` and ``build/tech``.

Technology set-up
-----------------

``make tech`` runs ``flow/make_tech.py`` on the installed platform
(``PLATFORM_DIR``) with the Vt flavours of ``VT_FLAVOURS``, LVT and SLVT by
default, the first being the default flavour. It deletes ``build/tech`` and
writes the following.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``lib/slow``, ``lib/typical``, ``lib/fast``
     - the AO, INVBUF, OA, SIMPLE and SEQ libraries of each flavour at SS, TT and FF, with ``dont_use : true`` added to every cell that the don't-use list matches
   * - ``lib/*/fakeram*.lib``
     - each macro's one typical view, copied for every corner under a library name of its own, because one library can't serve two corners in a session
   * - ``lef/``
     - the technology LEF, the cell LEF of each flavour and the macro LEFs
   * - ``rc.tcl``
     - the platform's layer and via RC, with a resistance added for M8 and M9, which the platform leaves without one (Physical design guide, Power grid)
   * - ``make_tracks.tcl``, ``suppress.tcl``
     - the platform's track set-up and message suppressions
   * - ``dont_use.txt``
     - the don't-use cells, expanded from the patterns
   * - ``setup.tcl``
     - the views by corner, the cell roles from the lists below, the layers (signals on M2 to M7, clocks on M4 to M7, pins on M4 and M5) and the scripts above

Synthesis maps only to the default flavour's libraries at SS, so SLVT enters
the netlist through repair alone. The place, tree, global-route, route and
final stages stop when SLVT cells pass 35% of the cells (fill and taps
aside). Run signoff-06 ended at 0.1%.

.. list-table::
   :header-rows: 1

   * - List
     - Cells
     - Use and reason
   * - ``dont_use.txt``
     - fractional drives (the HB delay cells among them), the stand-alone latches ``DHLx`` and ``DLLx``, ``DFFHQx4`` and ``DFFLQx4``, ``DFFASRHQNx1``
     - kept out of synthesis and repair in every flavour. The two x4 flops have no scan twin. ``DFFASRHQNx1`` is instantiated by hand in ``reset_sync`` only, and the floorplan check fails on it anywhere else. The list gives no further reason for the fractional drives and the latches.
   * - ``clock_tree.txt``
     - ``BUFx24``, ``BUFx12``, ``BUFx8`` and ``BUFx4``, LVT, root first
     - the trunk's buffer (the first) and the tree builder's buffer list, also used to trace branches when the macros are hung on the tree. The leaf (``BUFx12``), entry (``BUFx24``), macro and reach (``BUFx8``) and delay (``BUFx4``) buffers are set in ``cts.tcl`` (Physical design guide, Clock plan).
   * - ``hold_fix.txt``
     - ``BUFx2_ASAP7_75t_L``
     - the buffer that synthesis places on direct wire-to-wire connections (Yosys ``insbuf``). No repair call names it, so hold repair chooses its own buffers.
   * - ``tie.txt``
     - ``TIEHIx1`` (pin H), ``TIELOx1`` (pin L)
     - synthesis ties constants to one high and one low cell in each module, and the floorplan gives each load a tie of its own next to it. The stitch removes the ties that held ``scan_out`` low.
   * - ``filler.txt``
     - ``TAPCELL_ASAP7_75t_L`` as tap, ``DECAPx10`` to ``DECAPx1``, ``FILLER`` and ``FILLERxp5``
     - the tap cell serves as well tap and end cap, every 25 um and kept clear of the macros. The decap list is written to the set-up, but no stage places decaps. The finish stage fills with ``FILLER`` and ``FILLERxp5`` of every flavour in ``VT_FLAVOURS`` rather than the list's LVT pair, because each flavour's rows need fillers of their own implant.
   * - ``scan.txt``
     - the twins ``DFFHQNx1`` to ``x3`` to ``SDFHx1`` to ``x3`` and ``DFFLQNx1`` to ``x3`` to ``SDFLx1`` to ``x3``, and the gate ``ICGx1``
     - the floorplan replaces each plain flop by its twin under the same name, with SE on the scan enable port and SI left open until the chains are stitched, since sign-off's early run takes an undriven SI for an unstitched chain. The twins keep D, CLK and QN. The gate is the clock gate by which the stitch orders flops and which the tree stage resizes to ``ICGx4``.

``make_tech.py`` checks that every clock tree, hold, tie and twin cell is in
the libraries and every tap, decap and filler cell in the cell LEF, and it
stops when a clock tree, hold or tie cell is marked don't-use.

Layer RC
--------

Every OpenROAD session reads the platform's RC from ``rc.tcl`` and then
``scripts/rc_correlation/layer_rc.tcl``, which sets the resistance and
capacitance per micron of M2 to M7. Clock wires are estimated on M5. The
route and finish stages extract with the platform's rules and cut
resistances and time each corner on the written SPEF. ``make
rc-correlation`` judges the values that a run was built with against
sign-off's extraction. Each layer's total capacitance on M2 to M7 must be
within 5% of it, and 95% of the 500 worst setup endpoints must have a
global-route slack within 25 ps of sign-off's. It writes that run's own
values to ``build/NAME/rc_correlation/layer_rc.tcl`` and refuses to write
the committed file, so new values are adopted only in a commit of their own.

Fit
~~~

``scripts/rc_correlation/fit_layer_rc.py`` extracts the final layout of each
named run again with one segment per wire shape and stops unless the split
gives that run's SPEF totals. Each layer then gets the resistance per micron
pooled over the fitted runs and the capacitance 2ab/(a+b), where a and b are
the lowest and highest capacitance per micron among those runs. That value
keeps the largest relative error over them smallest. The script also fits
C = c0 L + c1 P + c2 N over every segment of a layer, where L is the length,
P the length beside another net's wire on the next track (both sides summed)
and N the segment count, and it judges every held-out run with the 5% limit.
The command is given in the RC correlation guide (Fitting the layer RC), and
the report is written to ``build/mipgen/layer_rc_fit/fit_layer_rc.rpt``.

The committed values were fitted on runs signoff-04, -05 and -06. On those
runs M2 to M6 are within 1.2% of the extraction, and M7 is within 4.2%.
With each run held out in turn and the fit made on the other two, M2 to M6
held within 1.9% on every held-out run, but M7 failed the 5% limit on two of
the three (Physical design guide, Layer RC fit).

.. list-table::
   :header-rows: 1

   * - Held out
     - M2 to M6, largest error
     - M7
     - M7 from the model on the run's own share
   * - signoff-04
     - -1.8% (M6)
     - +2.3%
     - -1.4%
   * - signoff-05
     - +1.9% (M6)
     - -7.2%, fails
     - -0.6%
   * - signoff-06
     - +0.2% (M5)
     - +5.1%, fails
     - +2.0%

Known limit on M7
~~~~~~~~~~~~~~~~~

M7's capacitance per micron follows the share of its wire that runs beside
another net's wire, and that share moves from layout to layout. M7 carries
only about 1,000 um in these runs, about 40% of it SRAM read data. Fitted on
the three runs, the model gives M7 0.127 fF/um in the open and 0.073 fF/um
more for each micron beside a neighbour.

.. list-table::
   :header-rows: 1

   * - Run
     - M7 length
     - Beside a neighbour
     - Extracted
     - Committed value (0.1604 fF/um) against it
   * - signoff-04
     - 988 um
     - 37.2%
     - 0.1568 fF/um
     - +2.3%
   * - signoff-05
     - 1,267 um
     - 53.0%
     - 0.1674 fF/um
     - -4.2%
   * - signoff-06
     - 1,075 um
     - 38.3%
     - 0.1540 fF/um
     - +4.2%

On the model, 0.1604 fF/um meets the 5% limit while the neighbour share stays
between about 34% and 56%. A layout outside that band fails the check on M7,
although M7 holds 0.2% of the wire capacitance on these runs. Run
signoff-06, built on run signoff-05's values, failed that way. Its report
reads:

.. code-block:: text

   M7          1075.1    1050.5       0.0      0.1674        179.9         165.5    +8.7%      0.1540        12.56        12.56  FAIL

The values were fitted on ``mipgen``'s layouts alone. After your block's
first sign-off run, ``make rc-correlation`` judges them on its layout, and
``fit_layer_rc.py`` reports each layer's neighbour share for that run.

Stage margins
-------------

Each stage repairs to a margin above zero because the next estimate of the
same paths moves. The drift of an endpoint is its slack at a stage less its
slack at sign-off, both the worst over the slow and fast corners in function
mode, so a positive drift means the stage was optimistic. The
``stage-drift`` check takes the 500 worst setup and the 500 worst hold
endpoints at sign-off and times each stage database again as the stage
timed it.

Each margin covers the 99th percentile (nearest rank) of that drift. A
setup margin is the largest 99th percentile of runs signoff-04 to -09 and
retimed-10 rounded up to a whole ps, plus 10% for the spread from one run
to the next, and never below the margin that the flow repaired to in those
runs, since a smaller margin changes the slack that the drift was measured
on. A hold margin is the largest 99th percentile of the runs on the
present clock structure (signoff-09, retimed-10, signoff-11 and -12),
rounded up, counted only on endpoints that the stage left at or above its
margin. Hold takes no headroom, since every ps of hold margin at the tree
stage takes in hundreds to thousands of scan links.
The worst endpoint is not the basis. It is a single path (251.1 ps at
placement in run signoff-06), a margin costs repair on every endpoint of
the stage, and the routed repair mends setup and hold again on its own
extraction, which matches sign-off's.

A part of the placement drift follows from a figure known at placement,
and the placement estimate carries it rather than the margin. With ideal
clocks, placement cannot see the latency that the tree later puts on a
path that counts from a port budget: with the 5% late and 5% early clock
derates, such a path loses 0.10 times the undrated insertion delay. While
the clocks are ideal (``at_mean_arrival`` gives no reference pin), the
function constraints therefore add that share of the planned insertion
delay to every setup port budget: 50.9 ps for the planned 509 ps of
``clk`` at SS, 19.7 ps for 197 ps of ``hclk``. Once the tree is built, the
budgets are the specification's again. Up to run signoff-10 the share was
part of the margin instead (51 of 130 ps), and run signoff-10 drifted
136.8 ps at the 99th percentile. Its placement database timed with the
share in the estimate drifts 85.9 ps (run retimed-10, whose table replaces
run signoff-10's in ``DRIFT_RUNS``). The physical design guide (Stage
margins, Port-path share at placement) gives the derivation. For your
block, put 0.10 times your planned undrated insertion delay into the port
budgets while the clocks are ideal, and do not derate a latency figure that
already carries the derates.

.. list-table::
   :header-rows: 1

   * - Stage
     - Side
     - Basis, largest p99
     - Margin
   * - place
     - setup
     - 120.1 ps (run -09, share in the margin), below the floor of runs -09 and -10
     - 130 ps
   * - place
     - hold
     - 52.5 ps (run -05)
     - 53 ps
   * - cts
     - setup
     - 54.8 ps (run retimed-10), plus 10%
     - 61 ps
   * - cts
     - hold
     - 9.5 ps (run -09)
     - 10 ps, 22 ps on tap links
   * - grt
     - setup
     - 39.9 ps (run -07), plus 10%
     - 44 ps
   * - grt
     - hold
     - 11.4 ps (run -09)
     - 12 ps, 17 ps on tap links, 22 ps at the SRAM inputs

A tap link is a scan link whose two flops hang under different trunk taps.
Its extra margin is its worst drift in run signoff-09 less that of the
other endpoints, and the check judges it by its drift less that extra
(physical design guide, Hold margins).

``flow/settings.tcl`` reads the margins from
``scripts/stage_drift/margins.csv`` and stops when a row for place, cts or
grt is missing. The place stage repairs setup to its margin and repairs no
hold, since its clocks are ideal, so its hold margin is judged against the
estimate only. The tree stage repairs setup and hold to its margins. The
global-route stage does the same and keeps 10 ps more hold at the SRAM
inputs. Both extras are set in the repairing session alone, as extra hold
uncertainty on the capturing clock pins, from the last two columns of the
margin table. ``make stage-drift`` fails when the 99th percentile of the run or of
an earlier run in ``DRIFT_RUNS`` (by default runs signoff-09, retimed-10,
signoff-11 and -12) lies above its margin, and when a session, table or figure is missing or can't
be read. ``make stage-drift DRIFT_KEEP=runs/NAME`` keeps a run's endpoint
table for later checks.

Known limits
------------

Runs of the committed flow
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run signoff-12 is the release build of the flow as it is handed on. It ran
from a clean checkout at commit fd8bd94, with the scan chains reordered
along the built tree, hold repair in every sweep and hold margins of 10
and 12 ps, and ended at SIGNOFF OPEN (mutants open, under a ``tool:``
row). Its own checks passed, the stage-margin check on its own tables. Its
routed repair found nothing to mend, as in runs signoff-08, -10 and -11, so
the repair's buffering and incremental routing have run only on a copy of
run signoff-07's build (run eco-02) and in run signoff-09.

Detailed routing memory
~~~~~~~~~~~~~~~~~~~~~~~

Detailed routing on 8 threads peaks at 36 to 40 GB on this block, so you
can run only one routing session at a time on a 48 GB machine. That covers
``make route`` and a routed repair that routes again, whose first
iteration covers the whole die and which peaked higher than a whole route
in run eco-02.

.. list-table::
   :header-rows: 1

   * - Run
     - Session
     - Time
     - Peak
   * - signoff-01
     - route
     - 62 min
     - 37 GB
   * - signoff-02
     - route
     - 52 min
     - 36.4 GB
   * - signoff-02
     - routed repair, every net routed again
     - 53 min
     - 39.9 GB
   * - signoff-03
     - route
     - 55 min
     - 36.1 GB
   * - signoff-04
     - route
     - 56 min
     - 37.0 GB
   * - signoff-05
     - route
     - 72 min
     - 36.3 GB
   * - signoff-06
     - route
     - 71 min
     - 36.2 GB
   * - signoff-07
     - route
     - 47 min
     - 36.4 GB
   * - eco-02
     - routed repair, 32 nets routed again
     - 25 min
     - 45.3 GB
   * - signoff-08
     - route
     - 52 min
     - 36.3 GB
   * - signoff-12
     - route
     - 55 min
     - 35.5 GB

Run signoff-01's record notes that a second routing run of flow-05 was
stopped after its first pass, at 35 GB, for that reason.

Routed repair and DRT-1231
~~~~~~~~~~~~~~~~~~~~~~~~~~

Up to run signoff-06 every incremental detailed route on a routed
``mipgen`` database stopped with DRT-1231 on the scan enable pin of an
unchanged flop. Run eco-01 found the cause on run signoff-06's layout: the
routed stage's wires are split at the edges of the router's first-iteration
squares (7 global-route cells), and where such a split end lies inside a
pin whose access points all lie beyond the edge, the repair's first
iteration takes in the pin without an access point. ``flow/eco.tcl`` works
as follows.

#. It notes every cell's master, place and connections, reads
   ``7_route.spef`` for each corner and then the constraints, so that the
   port budgets count from the register nearest the mean clock arrival on
   the extracted wires.
#. It swaps cells to a faster Vt for setup with a 5 ps margin, and moves
   the clock driver of each port register one Vt step, up to three rounds,
   until the register stands within the specification's port skew limit
   less 5 ps of its clock's mean arrival. It writes the port register clock
   pins to ``7_eco_port_pins.txt``.
#. It swaps the driver of each pin over a slew, load or fanout limit to
   SLVT.
#. When setup is met, no hold endpoint misses and no pin is over a limit,
   it writes the changed masters to ``7_eco_swaps.txt`` and ends.
   ``flow/eco_swap.tcl`` then applies them to ``7_route.odb`` as read and
   stops if any net has lost its wires.
#. Otherwise it gives each net with a load still over its limit a ``BUFx4``
   at the middle of its loads, repairs setup and hold, legalizes the new and
   resized cells with the others locked, takes the wires off the nets whose
   pins moved or changed and off the nets that end on a worker edge inside a
   pin, and routes every net without wires. When the router stops, it
   routes every signal net again from the guides. It stops on a net still
   without wires.

Run signoff-07 took the swap branch before the third step and the fourth
condition were added, and left 16 pins over the slew limit. On a copy of its
build, run eco-02 took the last branch: one buffer, 32 nets routed again,
no marker and no DRT-1231, and sign-off's electrical, slack, clocks,
routing, DRC and LVS checks passed. The rule for the edge nets rests on that
run and on the one stop of run eco-01. ``repair_design`` is not called on the
routed layout, because it stopped with RSZ-0074 on nets whose global route
reaches one of their pins (signoff-03 and signoff-07).

Global-route slack estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The global-route estimate is pessimistic on the filters' data paths. On run
signoff-06's final layout it read 472 of the 500 worst setup endpoints
within 25 ps of sign-off (94.4%, against 95%), and 471 with the fitted
layer RC. The 28 endpoints outside 25 ps all lie in the filters'
arithmetic. On the 27 of them that were timed again, the estimate was a
median of about 28 ps slower, almost all of it gate delay from loads a
median of 10.5% over the extracted ones. The estimator adds a wire on M2
from every pin to the centre of its gcell, and short nets extract at a
lower capacitance per micron than the layer values. The clock also reaches
the registers about 30 ps later in the estimate, most of it common to launch
and capture. The global-route stage's setup drift in run signoff-06 had a
median of -17.0 ps over the 500 endpoints, so that stage reads them slower
than sign-off does. A layer adjustment of 0.10 or 0.40 in place of 0.25 gave
474 and 462 endpoints within 25 ps, neither of them 95%, and the adjustment
also steers the detailed router's guides, so it stays at 0.25. This OpenROAD
build has no command for the gcell size (Physical design guide, Wire RC and
extraction). On the layouts of runs signoff-07 and -08 the same check read
500 of 500 within 25 ps (medians -2.7 and -0.7 ps), so the error depends on
the layout.

Clock slew inside the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree stage holds only register clock pins to a slew target (45 ps at SS
on the placement estimate) and adds a buffer for far registers on a slow
leaf net. No stage judges the slew at the tree's own buffer and gate inputs.
The tree and global-route stages only report the slowest tree pins in
``cts_tree_pin_slew.rpt`` and ``grt_tree_pin_slew.rpt``. ``make clock-slew``
judges every tree pin against 60 ps in both modes at SS, TT and FF, while
sign-off judges the register clock pins at TT. On run signoff-06's layout
the check read 37.1 ps at the slowest register clock pin at TT, as sign-off
did, and 192.8 ps at SS on the trunk's root buffer input, which the port
drove over 182 um of wire. The entry buffer at each clock port and the
``ICGx4`` gates were added for that input and for the gates' wires (177 ps
at ``x1`` and 50 ps at ``x4`` at SS on run signoff-06's placement estimate).
On the layouts of runs signoff-07 and -08 the check still failed at leaf and
macro buffer inputs, 122.3 ps at FF and 117.3 ps at SS in run signoff-08
(Physical design guide, Clock plan).
