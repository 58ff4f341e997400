Tenrec-MIPGEN integration guide
===============================

The processor carries four copies of ``mipgen``, one beside each copy
engine on the cluster spine. Each copy is the same flat hard block with its
own AHB-Lite subordinate, AXI4 manager port and interrupt, placed between
the copy engine to the north and the texture unit to the south. This guide
tells you what the block presents at its edges and what you must provide
around it.

The figures come from run signoff-12, the release 1.2 build, and from the
views that this run wrote from its final layout with ``flow/views.tcl`` and
``flow/views_sdc.tcl``. The run is a whole sign-off run started on a clean
clone at commit fd8bd94. Each table names its run, so that the figures can
be replaced from a later run. The block is not signed off. Run signoff-12
gave SIGNOFF OPEN with 26 checks passed, among them every timing,
electrical and physical check (worst slack +44.5 ps setup at SS and +8.1 ps
hold at FF). The mutant check stayed open, with 25 of 30 mutants caught
where sign-off asks for 85%. The project's own checks that ``make signoff``
runs after sign-off all passed.

Outline and pins
----------------

The die is the outline that you place. Its core sits 2.16 um inside it on
every side, so rows, tracks and pins line up from the die origin (Physical
design guide, Floorplan).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Die
     - 406.08 x 101.52 um (41,225 um2), 4:1
     - ``core_size`` and ``core_margin`` in ``design/mipgen/block.tcl``, abstract of run signoff-12
   * - Core
     - 401.76 x 97.2 um from (2.16, 2.16)
     - ``design/mipgen/block.tcl``
   * - Obstruction
     - M1 to M9 over x 0 to 403.92 um, y 0.133 to 101.52 um
     - abstract of run signoff-12
   * - Signal pins
     - 765 (109 west, 656 north), none on the south and east edges
     - abstract of run signoff-12

Every signal pin lies on the die edge, 0.084 um deep and 0.024 um wide, on
M4 along the west edge and on M5 along the north edge. Pins are at least
two tracks apart (0.096 um). ``design/mipgen/pins.tcl`` fixes the edge and
the stretch of edge of each port group, and the pin placer chooses the
order within it, so the positions in the last column can change from run
to run.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Allowed stretch
     - Used in run signoff-12
   * - West
     - ``ahb_*``, ``irq``, ``clk``, ``hclk``, ``rst_n``, ``hresetn``, ``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``
     - 109
     - M4
     - the whole edge
     - y 44.22 to 100.76 um
   * - North, west part
     - ``m_axi_ar*``, ``m_axi_aw*``, ``m_axi_b*``
     - 104
     - M5
     - x 2.16 um to the tail buffer at 183.69 um
     - x 173.72 to 183.61 um
   * - North, east part
     - ``m_axi_r*``, ``m_axi_w*``
     - 552
     - M5
     - x 183.69 to 403.92 um
     - x 183.71 to 236.51 um, and the unloaded ``m_axi_rresp[0]`` at 403.84 um

The clock pins are placed before the others. ``clk`` sits at mid-height of
the core on the west edge (y = 50.748 um in run signoff-12) and ``hclk``
3.5 um below it (y = 47.244 um). No other pin lies within 1 um of either,
because their root nets carry double spacing (Physical design guide,
Pins). The nearest neighbours in run signoff-12 are 1.008 um from ``hclk``
and 1.056 um from ``clk``.

The supply pins are on M8 and M9 and are described under Power below.

Clocks
------

The two clocks are asynchronous. No port is timed against the other clock,
and the Liberty model has no arc between them.

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - Shift mode
     - Uncertainty, setup and hold
     - Use
   * - ``clk``
     - 943 ps (1.06 GHz)
     - 5.0 ns (200 MHz)
     - 28 ps, 8 ps
     - core clock, ``m_axi_*``, scan chains 0 to 6
   * - ``hclk``
     - 2.0 ns (500 MHz)
     - 5.0 ns (200 MHz)
     - 60 ps, 8 ps
     - fabric clock, ``ahb_*``, ``irq``, ``hresetn``, scan chain 7

Every crossing lies inside the block. Four two-flop synchronizers bring the
core reset, the launch acknowledge, the finish request and the core's busy
state into ``hclk``, and two bring the launch request and the finish
acknowledge into ``clk``. The descriptor and the completion code are held
by the sending side until the receiving side has seen a synchronized
handshake. The block's constraints bound every path between the clocks by
one period of the receiving clock, without clock latency and with no hold
check.

With the abstract and the Liberty model you can therefore declare the two
clocks asynchronous at the top. If you time the top flat with the netlist
view and the view SDC, keep the SDC's ``set_max_delay`` bounds instead,
because a clock group would also cut the block's own crossings.

Each clock port drives a ``BUFx24`` placed beside it, so the pin sees only
a few microns of wire and that buffer's input, and the block's tree starts
from the buffer (Physical design guide, Clock plan). The model gives the delay from each clock pin to
the block's registers as its clock tree arcs:

.. list-table::
   :header-rows: 1

   * - Clock tree delay, run signoff-12 (ps)
     - SS
     - TT
     - FF
   * - ``clk``, early
     - 421.7 to 470.1
     - 329.9 to 350.9
     - 276.7 to 287.6
   * - ``clk``, late
     - 510.4 to 563.8
     - 395.1 to 418.8
     - 330.0 to 345.1
   * - ``hclk``, early
     - 146.0 to 165.5
     - 112.1 to 120.3
     - 92.6 to 96.1
   * - ``hclk``, late
     - 156.3 to 175.5
     - 120.3 to 128.7
     - 99.7 to 103.5

The two figures of each range are the rising and the falling edge.

Resets
------

Both resets are active low. The Interface specification (Resets) defines
what each one clears, and the table repeats it for planning.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - How you drive it
     - Asserted alone
   * - ``rst_n``
     - 5 ``hclk`` cycles and 3 ``clk`` cycles, with both clocks running
     - together with the interconnect's reset of this AXI port
     - clears the core and both AXI channels, and the AXI VALID and READY outputs fall in the same cycle. A pending or running job completes with ERROR 6 within 4 ``hclk`` cycles and raises ``irq``. The descriptor registers and IRQ_ENABLE are kept, and so are DONE and ERROR unless a job is pending.
   * - ``hresetn``
     - 3 ``hclk`` cycles
     - from the fabric's reset synchronizer, so that it changes only after ``hclk`` edges
     - clears the registers, DONE, ERROR, ``irq`` and the AHB-Lite state, with ``ahb_hreadyout`` high and transfers ignored. A running job goes on, and BUSY reads 1 until it ends.

``rst_n`` enters a two-flop synchronizer that asserts at once and releases
at the second rising ``clk`` edge after ``rst_n`` rises. The first AXI
transfer can be issued in the third ``clk`` cycle. ``rst_n`` must never be
asserted alone while the interconnect still holds transactions of this
port, because AXI4 cannot recover a burst that is lost in flight, and R and
B beats are not accepted during the reset. ``hresetn`` is a synchronous
reset of the ``hclk`` domain and may be asserted alone at any time.

A reset sequence at power-up or for the whole cluster runs as follows:

#. Start ``clk`` and ``hclk``. Both must run while ``rst_n`` is low.
#. Assert ``rst_n`` together with the interconnect's reset of the port,
   and assert ``hresetn``.
#. Hold ``rst_n`` for at least 5 ``hclk`` and 3 ``clk`` cycles (10 ns at
   the function-mode periods) and ``hresetn`` for at least 3 ``hclk``
   cycles (6 ns).
#. Release the two in either order. While the core is still in reset, as
   seen from ``hclk``, STATUS.BUSY reads 1 and a START gets an ERROR
   response. BUSY reads 0 only after the core has left reset, so software
   must read BUSY as 0 before the first START.

While ``scan_mode`` is 1 the core reset synchronizer is held inactive, so
``rst_n`` has no effect in test.

AXI4 manager port
-----------------

* There are no ID signals. Reads and writes each use a single ID, so
  responses must return in order on each channel.
* Every burst is INCR of full 256-bit beats, at most 16 beats, and never
  crosses a 4 KiB boundary. AxSIZE, AxBURST, AxCACHE, AxPROT and AxLOCK are
  absent and take their AXI4 defaults.
* The W beats of a burst can reach the port before its AW, which AXI4
  allows, but never those of the next burst. A burst starts only once every
  earlier write address has been taken, so W leads AW by 16 beats at most.
* Up to 16 read bursts can be outstanding.
* Reads of a level that the engine has just written are issued only after
  the write responses of the rows they cover have returned. The
  interconnect must therefore not answer a write before it is visible to a
  later read from the same manager.
* Every AXI output comes from a register. ``m_axi_araddr[4:0]``,
  ``m_axi_awaddr[4:0]``, ``m_axi_arlen[7:4]`` and ``m_axi_awlen[7:4]`` are
  tied low, and ``m_axi_bresp[0]`` and ``m_axi_rresp[0]`` are not connected
  inside the block.

AHB-Lite subordinate and interrupt
----------------------------------

The subordinate decodes 12 address bits, and your decoder drives
``ahb_hsel``. Only word transfers are accepted, and ``ahb_haddr[1:0]`` and
``ahb_htrans[0]`` are not connected inside the block. ``irq`` is a level
in the ``hclk`` domain, the AND of STATUS.DONE and CONTROL.IRQ_ENABLE in
the same cycle, so it stays high until software writes 1 to STATUS.DONE or
clears CONTROL.IRQ_ENABLE.

Power
-----

The block has one supply domain, VDD and VSS, and its grid carries them
from the supply pins on M8 and M9 down to the M1 and M2 rails (Physical
design guide, Power grid). ``flow/pdn.tcl`` builds it.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch of each net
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
     - straps, and macro straps at 2.7 um on the macros' M4 supply pins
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
     - mesh and supply pins
   * - M9
     - vertical
     - 1.6 um
     - 21.6 um
     - mesh and supply pins

The supply pins are the M8 and M9 mesh stripes themselves. Their positions
below are in the block's coordinates, with k counting from 0.

.. list-table::
   :header-rows: 1

   * - Net
     - M9 pins, abstract of run signoff-12
     - M8 pins, abstract of run signoff-12
   * - VSS
     - 19 stripes at x = 3.36 + 21.6 k to 4.96 + 21.6 k um, y 2.151 to 99.369 um
     - 5 stripes at y = 3.36 + 21.6 k to 4.96 + 21.6 k um, x 2.16 to 403.92 um
   * - VDD
     - 19 stripes at x = 5.96 + 21.6 k to 7.56 + 21.6 k um, y 2.151 to 99.369 um
     - 5 stripes at y = 5.96 + 21.6 k to 7.56 + 21.6 k um, x 2.16 to 403.92 um

Sign-off's static analysis held every one of the 19 M9 stripes of each net
at the ideal supply. Its worst drop in run signoff-12 lies on the west
macro of the fourth line buffer pair (``u_line_buffer.u_slot3_even``) on
both rails:

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop, run signoff-12
     - Limit
     - Share of the limit used
   * - VDD
     - 1.97% (13.8 mV)
     - 2.5%
     - 79%
   * - VSS
     - 1.81% (12.7 mV)
     - 2.5%
     - 72%

The analysis ran at 0.70 V with the 88.9 mW that sign-off's power check
found at the testbench's sustained workload. The drop of the top grid adds
to the block's, so if the specification's 2.5% is to hold from your supply
to every cell, your grid may drop at most 0.53% (3.7 mV at 0.70 V) up to
the block's M9 pins. Note that the Physical design guide (Power grid) sets
the block's budget as 2.5% of 0.63 V (15.75 mV), where the same 13.8 mV
would be 2.19%.

Port timing
-----------

Budgets
~~~~~~~

The port budgets are the delays outside the block. In function mode they
are the specification's AXI4 and AHB-Lite budgets, set in
``constraints/func.sdc`` and held by sign-off through the ``[timing.port]``
tables of ``signoff/mipgen.limits.toml``. Shift mode sets 2.0 ns each way
on every port (``constraints/shift.sdc``). Every port is driven by a
``BUFx4_ASAP7_75t_L`` and loaded with 10 fF in both modes
(``constraints/interface.sdc``). The scan ports have no function in
function mode, and they are timed on the budgets of their chain's clock so
that no endpoint is left unconstrained.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max and min
     - Output delay, max and min
   * - ``m_axi_*``
     - ``clk``
     - 400 ps, 0 ps
     - 450 ps, 0 ps
   * - ``ahb_*``, ``irq``, ``hresetn``
     - ``hclk``
     - 1.0 ns, 0 ns
     - 0.9 ns, 0 ns
   * - ``scan_in[0]`` to ``[6]``, ``scan_out[0]`` to ``[6]``
     - ``clk``
     - 400 ps, 0 ps (shift mode 2.0 ns, 0 ns)
     - 450 ps, 0 ps (shift mode 2.0 ns, 0 ns)
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``hclk``
     - 1.0 ns, 0 ns (shift mode 2.0 ns, 0 ns)
     - 0.9 ns, 0 ns (shift mode 2.0 ns, 0 ns)
   * - ``rst_n``
     - ``clk``
     - at most one core period (943 ps) to the reset synchronizer, no hold check
     -
   * - ``scan_en``, ``scan_mode``
     -
     - held at 0 in function mode and at 1 in shift mode
     -

Each budget counts from the clock edge at one register clock pin inside the
block, the pin nearest its clock's mean arrival (``-reference_pin``).
Sign-off picks that pin at each corner on its own, and the view SDC takes
one pin for SS, TT and FF together. The registers on port paths must stand
within 5% of the period (47.15 ps for ``clk``) of the mean arrival, and
sign-off read 14.7 ps at most in run signoff-12. A budget thus assumes that
your registers on these ports get their clock edge together with the
block's reference register, which sign-off found this long after the edge
at the block's clock pin:

.. list-table::
   :header-rows: 1

   * - Reference clock arrival, run signoff-12
     - SS
     - TT
     - FF
   * - ``clk``
     - 491.0 ps
     - 378.9 ps
     - 314.0 ps
   * - ``hclk``
     - 181.5 ps
     - 135.8 ps
     - 109.6 ps

Your clock tree must therefore deliver the edge to the block's ``clk`` and
``hclk`` pins earlier than to your own port registers by about these
delays.

The block's worst port slack within these budgets at sign-off, read by
``scripts/views_check/signoff_ports.py`` from run signoff-12's timing
tables, is:

.. list-table::
   :header-rows: 1

   * - Ports, run signoff-12, function mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``m_axi_*``
     - +44.5 ps
     - +43.5 ps
     - +226.2 ps
     - +13.7 ps
   * - ``ahb_*``, ``irq``
     - +495.8 ps
     - +42.5 ps
     - +742.7 ps
     - +14.8 ps
   * - ``hresetn``
     - +426.6 ps
     - +55.7 ps
     - +652.9 ps
     - +23.5 ps
   * - scan chains 0 to 6
     - +182.9 ps
     - +11.9 ps
     - +281.1 ps
     - +13.4 ps
   * - scan chain 7
     - +804.9 ps
     - +40.6 ps
     - +865.3 ps
     - +14.2 ps
   * - ``rst_n``
     - +884.2 ps
     -
     - +911.9 ps
     -

The worst AXI setup path runs from ``m_axi_wready`` into the write-back
registers. An input appears in sign-off's tables only where it starts the
worst path of its endpoint, so the input figures are upper bounds.

Liberty model
~~~~~~~~~~~~~

The Liberty model gives each input a setup and a hold requirement and each
output a clock-to-output delay, all counted from the edge at the block's
clock pin, so they contain the block's tree. A negative setup requirement
means that the data may arrive after that edge. The model leaves out the
port drivers, so you add your own driver and wire. It is written from the
function constraints read without their ``set_driving_cell``, because
OpenSTA keeps a driving cell over a later ``set_drive 0`` and
``write_timing_model`` would then count the clock port's driver into every
arc. ``scripts/views_check/liberty_ports.py`` reads the three models and
prints the figures below, the worst requirement over the group's pins and
both edges, and the clock-to-output range at 10 fF. The tables were printed
from the views of run signoff-12 (``runs/signoff-12/liberty_ports.txt``)::

    python3 scripts/views_check/liberty_ports.py --views build/mipgen/views --rst

.. list-table::
   :header-rows: 1

   * - Inputs, run signoff-12 (ps)
     - Clock
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``m_axi_arready``
     - ``clk``
     - -125.8
     - -119.2
     - -109.5
     - 356.5
     - 288.6
     - 248.6
   * - ``m_axi_r*``
     - ``clk``
     - -151.0
     - -134.6
     - -121.0
     - 369.7
     - 295.4
     - 252.0
   * - ``m_axi_awready``
     - ``clk``
     - -119.8
     - -120.8
     - -115.8
     - 356.9
     - 287.6
     - 246.9
   * - ``m_axi_wready``
     - ``clk``
     - -90.1
     - -84.0
     - -72.0
     - 357.5
     - 285.7
     - 242.4
   * - ``m_axi_b*``
     - ``clk``
     - -102.7
     - -110.9
     - -112.6
     - 346.8
     - 282.5
     - 243.1
   * - ``ahb_*``
     - ``hclk``
     - 68.5
     - 34.9
     - 18.5
     - 100.3
     - 82.8
     - 71.0
   * - ``hresetn``
     - ``hclk``
     - 283.2
     - 198.2
     - 150.8
     - 91.5
     - 74.7
     - 63.9
   * - ``rst_n``
     - ``clk``
     - -430.7
     - -336.3
     - -281.0
     -
     -
     -
   * - ``scan_in[0]`` to ``[6]``
     - ``clk``
     - -253.0
     - -183.8
     - -146.0
     - 400.8
     - 305.7
     - 250.4
   * - ``scan_in[7]``
     - ``hclk``
     - -69.1
     - -57.4
     - -48.8
     - 100.0
     - 82.2
     - 70.5

.. list-table::
   :header-rows: 1

   * - Outputs, run signoff-12, clock to output at 10 fF (ps)
     - SS
     - TT
     - FF
   * - ``m_axi_ar*``
     - 573.2 to 740.1
     - 440.6 to 576.9
     - 362.1 to 483.8
   * - ``m_axi_rready``
     - 730.0 to 744.0
     - 570.1 to 580.1
     - 479.2 to 487.3
   * - ``m_axi_aw*``
     - 594.7 to 738.2
     - 453.9 to 574.3
     - 371.5 to 481.1
   * - ``m_axi_w*``
     - 578.5 to 735.3
     - 440.7 to 574.0
     - 360.6 to 482.4
   * - ``m_axi_bready``
     - 723.3 to 743.8
     - 565.2 to 579.8
     - 474.7 to 486.5
   * - ``ahb_*``
     - 514.9 to 667.7
     - 373.4 to 482.1
     - 292.2 to 377.3
   * - ``irq``
     - 329.2 to 332.7
     - 239.6 to 245.3
     - 187.9 to 194.3
   * - ``scan_out[0]`` to ``[6]``
     - 596.3 to 733.2
     - 454.6 to 562.5
     - 372.3 to 470.6
   * - ``scan_out[7]``
     - 342.6 to 351.5
     - 251.7 to 253.4
     - 197.7 to 198.3

The model holds function mode only. 25 signal pins have no arc in it, as
listed under the AXI4 and AHB-Lite ports above: the 18 tied AXI outputs,
which show up as unconstrained endpoints at the top, the five unconnected
inputs, and ``scan_en`` and ``scan_mode``, which are held at 0. The model
carries no leakage, and its area (21,067.2 um2 in run signoff-12) is not
the area of the outline.

``VDD`` and ``VSS`` are ``pg_pin`` groups of the model, ``primary_power``
and ``primary_ground``, and every signal pin names them as its related
supply pins. Every input has a ``max_transition``, the slew that a
``BUFx4_ASAP7_75t_L`` gives the pin with 10 fF on the port, and every
output a ``max_capacitance`` of its own capacitance and 10 fF. These are
the drive and load that the block was timed with, so your timing must
report no slew or capacitance violation at the block's pins. The ranges at
each corner are given in the Physical design guide (Hand-off views).

You must not take margin from the model's port slack. Read at the top with
ideal clocks, the views of run signoff-12 give more slack than sign-off on
the same budgets (``m_axi_*`` setup +182.0 ps at SS against +44.5 ps). With
propagated clocks and no clock tree at the top, the AXI outputs miss setup
by up to 283.5 ps and the AXI inputs miss hold by up to 378.9 ps at SS,
because the model's arcs then keep the whole tree. Restate the budgets of
the table above on your own ports, and balance your clock tree against the
block's as described under Budgets.

What you provide around the block
---------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - What you must provide
     - Basis
   * - Input drive
     - every input, ``clk`` and ``hclk`` among them, driven by a ``BUFx4_ASAP7_75t_L`` or a stronger cell close to the pin
     - ``set_driving_cell`` on every input in the block's constraints
   * - Input load
     - up to 11.7 fF on ``ahb_hwdata``, 10.5 fF on ``m_axi_rdata``, 6.9 fF on ``scan_in``, 6.5 fF on ``hresetn`` and 2.5 fF on ``scan_en`` and on each clock pin (SS model, run signoff-12)
     - Liberty model
   * - Output load
     - at most 10 fF of wire and receiver pins on every output, which is about 50 to 60 um of M4 or M5 wire and one receiver of about 1 fF (Physical design guide, Layer RC fit)
     - ``set_load 10`` on every port
   * - Supply
     - every M9 stripe of VDD and VSS connected, through V9 from the Pad layer or with your M9 straps on them, and your grid's drop within what the block leaves (Power)
     - sign-off's IR analysis with ideal supplies on all 19 M9 stripes of each net
   * - Routing keep-out
     - no routing over the outline on any layer. The abstract leaves the strip from x 403.92 um to the east edge and the lowest 0.133 um along the south edge unobstructed, so block them at the top too.
     - abstract of run signoff-12
   * - Clock pins
     - the ``clk`` and ``hclk`` nets routed to the pins with double spacing, and the 1 um on each side of each pin that the block keeps free of other pins left free of your wires
     - the block's pin keep-out (Physical design guide, Pins)
   * - Resets
     - the sequence under Resets, with ``rst_n`` asserted together with the interconnect's reset of the port
     - Interface specification, Resets
   * - Test controls
     - ``scan_en`` and ``scan_mode`` tied to 0 in function
     - case analysis in the function-mode constraints

Hand-off views
--------------

``make views`` writes the views into ``build/mipgen/views`` from the final
layout. It reads ``final.odb``, ``final.spef`` and ``final.gds``, and make
builds them first where they are out of date. Each view has a make rule of
its own. Each Liberty model comes from an OpenROAD session of its own,
because with several corners loaded the fast model takes the slow corner's
clock-to-output delays.

.. list-table::
   :header-rows: 1

   * - File
     - Written by
     - Use
   * - ``mipgen.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` (``flow/views_lef.tcl``)
     - the abstract to place and route the top with: outline, signal pins on M4 and M5, supply pins on M8 and M9, obstruction on M1 to M9
   * - ``mipgen_slow.lib``, ``mipgen_typical.lib``, ``mipgen_fast.lib``
     - ``write_timing_model`` at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C) on the extracted layout (``flow/views.tcl``), with the supply pins and port limits added by ``flow/views_liberty.py``
     - the timing model to time the top with, function mode only
   * - ``mipgen.v``
     - copy of ``final.v`` (``flow.mk``)
     - the netlist of the final layout, without supply connections, for flat timing and gate-level simulation
   * - ``mipgen.spef``
     - copy of ``final.spef`` (``flow.mk``)
     - the parasitics of the final layout for SS, TT and FF
   * - ``mipgen_func.sdc``, ``mipgen_shift.sdc``
     - ``write_sdc`` on the final layout with its extraction at SS, TT and FF, one session for each mode (``flow/views_sdc.tcl``)
     - the block's constraints of each mode for flat timing with the netlist view and the SPEF
   * - ``mipgen.gds``
     - copy of ``final.gds``, streamed by KLayout from ``final.def`` with the cells' GDS (``flow.mk``)
     - the layout for the chip's stream-out

One SPEF serves all three corners, because sign-off extracts the layout
once, with one rule file, and times SS, TT and FF on that extraction.

The view SDCs are resolved by ``write_sdc``, so they source no file and use
no procedure of the sign-off tools, and every library cell is named without
its library. Their port delays count from a register clock pin
(``-reference_pin``) that only the netlist view contains, so they do not
apply to the abstract and the Liberty model. In run signoff-12 the
function-mode SDC sets 1,340 ``clk`` port delays against
``u_vfilter.u_credit_queue.entry[561]_reg/CLK`` and 180 ``hclk`` port
delays against ``u_cdc.u_busy_sync.q_reg/CLK``. The shift-mode SDC uses the
same ``hclk`` pin, and for ``clk`` the ungated register
``u_cdc.u_launch_request_sync.q_reg``. The pin is chosen among the
registers that the clock reaches, and with ``scan_en`` at 1 OpenSTA passes
no clock edge through the clock gates (Physical design guide, Checks). The
SDCs' extra derate of the SRAM macros names their library cells, which only
the netlist view instantiates.

The SRAM macros' cells in the GDS are empty, because the kit has no layout
for them, only their abstracts. In run signoff-12's ``mipgen.gds`` the cells
``fakeram7_128x64`` and ``fakeram_256x64`` hold no shapes, so a chip layout
that takes in ``mipgen.gds`` has nothing inside the twelve macros.

Read-back check
~~~~~~~~~~~~~~~

``make views-check`` reads the views as you would: for each corner it
places the block in a one-instance top, checks the outline, the pin edges
and the pin sets of the abstract, the Liberty model and the netlist view,
checks the model's supply pins and port limits, checks that both mode SDCs
stand alone, restates the port budgets on the top and times every port
through the model. It rebuilds none of the views,
and ``VIEWS_DIR`` names other views. The Hand-off view read-back guide
gives its checks and limits.

.. list-table::
   :header-rows: 1

   * - Item, views of run signoff-12
     - SS
     - TT
     - FF
   * - Verdict
     - pass
     - pass
     - pass
   * - Supplies
     - ``VDD`` and ``VSS`` as ``pg_pin``
     - ``VDD`` and ``VSS`` as ``pg_pin``
     - ``VDD`` and ``VSS`` as ``pg_pin``
   * - Limits at the top, slew and capacitance violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - Outline
     - 406.080 x 101.520 um
     - 406.080 x 101.520 um
     - 406.080 x 101.520 um
   * - Pins off their edge
     - 0 of 765
     - 0 of 765
     - 0 of 765
   * - Pins without arcs
     - 25, all tied, unloaded or held constant
     - 25, all tied, unloaded or held constant
     - 25, all tied, unloaded or held constant
   * - Unconstrained endpoints
     - 18, all tied outputs
     - 18, all tied outputs
     - 18, all tied outputs
   * - Worst ``m_axi_*`` slack, ideal clocks, setup and hold
     - +182.0 ps, +135.6 ps
     - +268.0 ps, +94.3 ps
     - +307.5 ps, +72.4 ps

These figures come from the check that run signoff-12's ``make signoff``
ran on the views it had just written (``runs/signoff-12/views_check.txt``).

Scan and test modes
-------------------

The block has two timing modes. In function mode both test controls are
held at 0. In shift mode the tester holds both at 1 and drives both clock
ports with a 200 MHz shift clock. Capture is not a constrained mode, and
the views hold no model of shift mode, so you can time scan shift at the
top only flat, with the netlist view, the SPEF and the shift-mode SDC.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 943 ps, ``hclk`` 2.0 ns
   * - ``shift``
     - 1
     - 1
     - both 5.0 ns

``scan_en`` selects the scan input of every flop and holds every clock gate
open. ``scan_mode`` holds the core reset synchronizer inactive, so the core
stays out of reset whatever ``rst_n`` does. The flow stitches eight chains
after global placement (``flow/scan_stitch.tcl``) and reorders the flops
within each chain along the clock tree once the tree is built
(``flow/scan_reorder.tcl``). Chains 0 to 6 share the ``clk`` flops in
counts that differ by at most two, taken by clock gate from west to east,
and chain 7 holds the ``hclk`` flops. No chain mixes clocks. The two flops of
the core reset synchronizer are the only flops outside the chains.

.. list-table::
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Clock
     - Flops, run signoff-12
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - ``clk``
     - 2,069
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - ``clk``
     - 2,068
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - ``clk``
     - 2,067
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - ``clk``
     - 2,068
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - ``clk``
     - 2,067
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - ``clk``
     - 2,068
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - ``clk``
     - 2,068
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - ``hclk``
     - 296

The scan flops have only an inverted output, so every flop inverts the bit
that it passes on. A bit leaves a chain of odd length inverted. The flow
lists every chain of a run in order in
``build/mipgen/reports/scan_chains.rpt``. In run signoff-12 the scan shift
simulation shifted a pattern through all eight chains of the final netlist
at once with no wrong or unknown bit.
