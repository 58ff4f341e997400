Design review
=============

The design review of the plan, held against the requirements before design
work, found the faults below. Each finding came with a failing case, was
checked against the plan and the kit, and changed the plan. A second reading of the plan added DR13 and DR14, and DR15 records
the outline correction made after run signoff-06. DR16 to DR20 are the
review of the clock structure for the outline, the last mutant and the stage
margins, held before their scripts were written, and DR21 to DR23 record the
layer RC, split extraction and hand-off view faults found on run
signoff-08. DR24 and DR25 record the placement drift of the port paths
found on run signoff-10 and the port driver in the hand-off timing models.
DR26 to DR30 are the review of the release 1.2 plan for hold buffering, and
DR31 to DR36 record the findings of that work. The last column names the
test or run that covers the case and its outcome on the present design. The
bench runs named there are those of run signoff-12, the release 1.2 build
(sign-off's bench check, 16 of 16 items passed at commit fd8bd94, whose RTL
is that of the freeze, commit 30d146a), and the Murphi models were run with
``make model`` at commit 0223ba5, with the same RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - ``rst_n`` alone while an AW burst is half sent and reads are
       outstanding leaves the interconnect waiting for W beats, and the next
       job receives the old job's responses.
     - high
     - ``rst_n`` is the AXI port's reset and is asserted with the
       interconnect's reset of the port. An error stop drains the port.
     - bench runs ``core_reset`` (core reset with a write burst half sent,
       memory reset alongside, then a full job) and ``axi_errors`` (SLVERR and
       DECERR in mid-burst, drain checked at the pins): pass
   * - DR2
     - STATUS taken from a synchronized core busy misses a 1x1 job, reads a
       reset job as a success, and reads idle for several cycles after START.
     - high
     - A pending bit in the ``hclk`` domain, cleared by a four-phase
       completion that carries the error code and is sent for every job.
     - bench run ``registers`` (STATUS and a second START in each of the first
       six ``hclk`` cycles, 1x1 and rejected jobs raise ``irq``) and
       ``core_reset`` (ERROR 6): pass
   * - DR3
     - ``hresetn`` just after START clears the descriptor before the core
       copies it, and the job runs with size 0.
     - high
     - START copies the descriptor into a launch register with no reset.
       Descriptor writes while busy get ERROR. The core checks the descriptor.
     - bench runs ``fabric_reset`` (``hresetn`` in each ``hclk`` cycle of the
       start handshake, output bit-exact) and ``registers`` (descriptor writes
       after START get ERROR): pass
   * - DR4
     - ``ahb_hreadyout`` low in reset, and a synchronizer on ``hresetn``
       drops the first AHB write after reset.
     - high
     - HREADYOUT is high in reset (from its first ``hclk`` edge), and
       ``hresetn`` is the synchronous reset of the ``hclk`` domain.
     - bench run ``fabric_reset`` (write and read in the first cycle after
       ``hresetn`` rises), and the bench's port check of HREADYOUT from the
       second edge of every ``hresetn`` in every run: pass
   * - DR5
     - A synchronous reset lets an AXI handshake complete in the cycle in
       which ``rst_n`` falls, and gated registers are never reset.
     - high
     - The reset synchronizer's output gates every AXI VALID and READY.
       Clock gates are open in reset. Resets last at least three edges.
     - bench run ``core_reset`` (``rst_n`` at a random phase, no handshake at
       the pins afterwards): pass. Run signoff-08: sign-off's gate simulation
       of the final netlist (24 of 24 items) and the four-state reset
       simulation of the final netlist (every AXI valid and ready output,
       ``ahb_hreadyout``, ``ahb_hresp`` and ``irq`` known after reset):
       pass
   * - DR6
     - The first tail-sourced pass reads the tail while AXI beats of the
       previous pass are still arriving, and fetch interleaves them.
     - high
     - Fetch switches to the tail only after every AXI beat of the previous
       pass has returned.
     - bench run ``latency`` (64x64 chains with 220 cycles on every read):
       pass; Murphi model of the tail overwrite: pass (941 states)
   * - DR7
     - A wide short chain with long write latency has writes of two levels
       outstanding, and one count array compared against the newer level
       deadlocks.
     - high
     - The scoreboard follows the oldest level with writes outstanding and
       never holds a read of a complete level.
     - Murphi model of the scoreboard: pass (15,503 states); bench run
       ``latency`` (256x16 with 150 cycles on every write response): pass,
       and 3 cycles from response to read in every bench run
   * - DR8
     - A misaligned destination base puts rows part-way into a beat, and
       whole-word tail writes destroy neighbouring rows.
     - high
     - Every base and pitch is a multiple of 32 bytes, checked by the core.
     - bench runs ``registers`` (misaligned bases rejected) and ``formats``
       (every format to 1x1 through the tail): pass
   * - DR9
     - A three-tap FP16 filter channel is about 2,200 cells, so two lanes
       synthesize to about 64,000 cells, not 40,000.
     - high
     - One channel is synthesized first, and LANES is set from the first
       full synthesis. The channel came to 6,638 cells and two lanes to
       164,968, so ``LANES`` is 1 and the planned size is 105,000
       synthesized cells, the specification's cell limit.
     - runs: filter channel synthesis; first full synthesis (164,968 cells
       at two lanes); signoff-08 (104,782 cells at one lane, sign-off's size
       check 2 of 2 items passed)
   * - DR10
     - 880 SRAM inputs need 50 ps of hold at every corner, which costs 2,600
       to 4,400 buffers without the removed hold cells.
     - medium
     - The SRAM clock pins are clocked about 40 ps early, and the remaining
       hold buffers are counted.
     - run flow-05: each macro clocked behind a buffer of its own, 1,878
       hold buffers in a trial of the tree stage before the chains were
       stitched against 4,072 with plain taps. Run signoff-08: each macro on
       a tree net 75 to 85 ps ahead of the mean arrival of the registers that
       feed it (slow corner, before that buffer's delay, the run's
       ``macro_clocks.rpt``), 8,472 hold buffers at the tree stage and 501
       at global route, and hold met at every corner and mode at sign-off
       (+5.5 ps at FF)
   * - DR11
     - A 12 um column for ``hfilter`` would sit at about 170% local density.
     - medium
     - No column. ``hfilter`` is placed above the east part of the line
       buffer, and region widths follow from cell area.
     - run signoff-08: 9,815 um2 of cells over 12,884 um2 of free area in
       the line buffer band and 20% in the east (the run's ``regions.rpt``,
       as in ``runs/signoff-07/regions.rpt``), sign-off's placement check
       passed, global routing without overflow and detailed routing without
       a marker
   * - DR12
     - A registered WREADY sends an accepted beat twice, and dropping VALID
       early breaks AXI.
     - high
     - Each AR, AW and W channel has an output register and a two-entry skid
       buffer loaded by its READY.
     - bench run ``stalls`` (random READY on AR, AW and W with protocol
       assertions, two seeds): pass
   * - DR13
     - ``rst_n`` falls after START but before the core acknowledges. The
       job completes as aborted, yet its request stays high through the reset
       and the released core runs it.
     - high
     - While the core is in reset as seen from ``hclk``, the launch request is
       held low and BUSY reads 1. The minimum ``rst_n`` length covers the
       withdrawal of the request.
     - bench run ``core_reset`` (``rst_n`` right after START and a START in
       each of the first cycles after release; no AW of the aborted job):
       pass
   * - DR14
     - A job ends while ``hresetn`` alone is asserted. Its completion waits
       in the handshake and, after release, completes the next job early.
     - high
     - Core busy stays high until the completion is acknowledged, the
       handshake is not cleared by ``hresetn``, and ``irq`` rises only after
       the synchronized busy has fallen.
     - bench run ``fabric_reset`` (jobs ending at each offset within
       ``hresetn``, then a START in the first cycle): pass
   * - DR15
     - The outline of runs signoff-01 to -06 was derived with the core at
       4:1 and a 2.16 um margin around it, which made the die 401.76 x
       103.68 um, 3.875:1, where integration places a 4:1 die on the spine.
     - medium
     - The die is 4:1, 406.08 x 101.52 um, with the core 2.16 um inside it
       (401.76 x 97.2 um, 51.6% at the floorplan). The macro row, pin edges,
       regions and grid were checked on it at placement.
     - floorplan check, outline item (``make test-check-floorplan`` widens
       the die and sees it fail); run signoff-08: die 406.08 x 101.52 um,
       sign-off's die area goal, placement, grid and LVS pass, and the views
       read-back finds the abstract's outline 406.08 x 101.52 um at SS, TT
       and FF
   * - DR16
     - A trunk designed from the entry buffer to the gates alone leaves the
       failing nets as they are: run signoff-08's slowest pin (117.3 ps at
       SS) hangs below the horizontal filter's one clock gate, in the
       builder's tree of a unit spread along the outline, and the slow macro
       buffer nets hang below the line buffer's gate, while the top of the
       tree reads 36.3 ps at ``clk`` and 48.1 ps at the slowest gate output.
     - high
     - The span applies below every gate whose sinks spread beyond it. Each
       gate gets a copy at the tap of every column that holds its sinks, and
       the builder makes only the clusters under each copy (Physical design
       guide, Clock plan).
     - run tree-01 (tree trials at global route on run signoff-08's
       placement): slowest pin 62.3 ps at SS against 122.6 ps; ``make
       clock-slew`` on runs signoff-09 and -10: pass in both modes at SS, TT
       and FF (run -10: slowest pin 57.2 ps at SS, 56.6 ps at FF; sign-off's
       register clock slew at TT 36.6 ps, 57.6 ps in run signoff-08)
   * - DR17
     - A check that the W payload holds through a core reset fails on the
       design itself: ``unit_enable`` includes ``rst``, so in every core
       reset of 3 ``clk`` cycles or more the W port register loads
       ``w_in_data`` once ``w_port_valid`` has cleared, as mutant 16 does.
     - high
     - The reset test is dropped. In the idle windows outside reset the
       register's source holds or the design reloads it too, except after an
       abort with no write in flight, where the design can reload at the
       same edge as the mutant, so no rule at the pins tells the two apart.
       Mutant 16 stays a survivor, under sign-off's set-aside rule, whose
       analysis stops at its CPU limit.
     - run mutant-16 (12 bench runs and 105 abort jobs against the mutant,
       sign-off's mutants 25 of 30 at patience 3 and 8), runs signoff-09 and
       -10 (signoff 1.6d, the same stop at 26 s, 25 of 30) and the pending
       row ``mipgen:mutants:all`` with its ``tool:`` reason: open
   * - DR18
     - Margins set from runs on the old tree miss again on the first full run
       with the new one. When the tree changed before run signoff-07, the
       tree-stage setup drift rose from 22.3 to 52.7 ps against a 23 ps
       margin.
     - high
     - One full ``make signoff`` with the new trees and layer RC runs before
       the final run, and the margins are set with its drift included. The
       port-path share follows from the undrated insertion delay times 0.10.
     - run signoff-09 (the run with the new trees and layer RC): margins set
       from runs -04 to -09 (Physical design guide, Stage margins), with
       51 ps of the placement setup margin derived; run margins-01 (hold
       margins); stage-drift check on run signoff-10: tree and global-route
       setup and every hold drift covered, placement setup fails (136.8 ps
       against 130 ps): open
   * - DR19
     - Wire-bound clock pins are worst at FF (117.3 ps at SS and 122.3 ps at
       FF on one extraction), so a span sized to 60 ps at SS reads about
       62.6 ps at FF and fails.
     - medium
     - The span is sized at FF for wire-bound pins (k = 2.7 from run
       signoff-08's slowest net at FF), with 5% in hand (57 ps).
     - run tree-01 (slowest pin at SS, TT and FF at global route); ``make
       clock-slew`` at SS, TT and FF in both modes on run signoff-10: pass,
       slowest pin 57.2 ps at SS and 56.6 ps at FF
   * - DR20
     - The quoted insertion delay range (380 to 550 ps) is already derated
       and spans rise to fall, so derating it again counts on-chip variation
       twice. At the tree stage, ``set_wire_rc -clock -layer M5`` reads about
       55% too much resistance for an M6 or M7 trunk.
     - low
     - The plan states the undrated latency at SS (486.8 ps for run
       signoff-08's tree, 504.7 ps for the new one, both at global route)
       and judges the trunk at global route. The trunk stays on the clock
       layers, which the router fills mostly with M4 and M5, so the M5
       estimate holds for it.
     - run tree-01 (latency with derates off, at global route); run
       signoff-10 at global route: 507.5 ps against the planned 509 ps
   * - DR21
     - M7's capacitance per micron follows the share of its wire that runs
       beside another net (37% to 54% over runs signoff-04 to -08), so one
       fitted value read 6.7% under the extraction on run signoff-08, beyond
       the specification's 5%.
     - medium
     - The global-route stage predicts M7's neighbour share from its own
       guides and sets M7 from a line fitted on runs signoff-04 to -07
       (Physical design guide, M7 from the global route).
     - held-out run signoff-08 at -2.5% and run signoff-07 at -0.2% (RC
       correlation check on both layouts: pass); ``fit_share.py`` fails on a
       damaged held-out figure; runs signoff-09 and -10: M7 -0.3% and -3.5%,
       RC correlation check pass
   * - DR22
     - The split extraction kept the neighbour's side of the coupling to
       wires that sign-off's extraction drops, so two nets of run
       signoff-08 read 0.061 and 0.051 fF over sign-off, and the check's
       test passed 9 of 11 cases on that run's tables.
     - low
     - The split takes that coupling off the neighbour too, and the test
       cases judge sign-off's own net totals and slacks, with a case of one
       net off.
     - RC correlation split item on runs signoff-07 to -10 (0 nets off);
       ``make test-rc-correlation`` 12 of 12 on runs -07 and -08's tables
   * - DR23
     - The hand-off Liberty models gave ``VDD`` and ``VSS`` no supply pins and
       the ports no slew or load limits, so a top could drive or load the
       block beyond what it was timed with, and the LEF, netlist and SPEF
       were side outputs of the SS model's rule. The scan stitch named the
       clocks and the chain count in a frozen script.
     - medium
     - ``flow/views_liberty.py`` adds ``pg_pin`` groups, ``max_transition``
       on each input and ``max_capacitance`` on each output. Each view has
       a rule of its own. The stitch reads ``scan_clocks`` and
       ``scan_chain_count`` from the block's settings.
     - ``make test-views-check`` (14 of 14 cases); views from run
       signoff-08's final database pass the read-back at SS, TT and FF; the
       stitch's chains on run signoff-08's placement are byte-identical to
       the previous script's; views from run signoff-10's final database pass
       the read-back at SS, TT and FF (0 misses)
   * - DR24
     - With ideal clocks, placement saw none of the 0.10 of the insertion
       delay that the clock derates take from a path between a register and
       a port budget, so the write-back registers behind ``m_axi_wready``
       drifted 136.8 ps from placement to sign-off in run signoff-10,
       beyond the 130 ps margin that carried that share.
     - medium
     - While the clocks are ideal, the function constraints add 0.10 of
       the planned insertion delay to every setup port budget (Physical
       design guide, Port-path share at placement); the margins stay.
     - run retimed-10 (run signoff-10's placement timed with the share:
       p99 85.9 ps); run signoff-11: stage margins covered at every stage
       (placement setup p99 87.1 ps against 130 ps), sign-off setup
       +40.8 ps; run signoff-12: placement setup p99 78.9 ps, sign-off
       setup +44.5 ps
   * - DR25
     - ``write_timing_model`` counted the clock port's driving cell into
       every arc of the hand-off timing models: OpenSTA keeps a driving
       cell over a later ``set_drive 0``, so ``clk (in)`` took 10.0 ps at
       FF with it as without, which a top adds again with its own driver
       and which hides hold misses at the top.
     - medium
     - ``flow/views.tcl`` reads the constraints with ``set_driving_cell``
       left out and stops if there was none to leave out.
     - on run signoff-10's layout the FF model's clock-to-output of
       ``m_axi_awvalid`` fell from 494.6 to 490.3 ps; runs signoff-11 and
       -12: views read back at SS, TT and FF (0 misses)
   * - DR26
     - The stage-drift check judges every run in ``DRIFT_RUNS`` against
       ``margins.csv``. A placement setup margin of 95 ps fails runs
       signoff-07 to -09 (109.7, 117.2 and 120.1 ps), and a tree hold margin
       of about 11 ps fails six earlier runs (12.3 to 20.8 ps).
     - high
     - Each hold margin names its run set (signoff-09, retimed-10 and
       signoff-11, the present clock structure) and the reason for leaving
       runs signoff-04 to -08 out, in the Physical design guide, Hold
       margins. ``DRIFT_RUNS`` changed in the same commit (98c61af). Setup
       margins stay.
     - ``stage_drift.py`` on the kept tables of the three runs with the new
       table: pass; stage-drift check of run signoff-12 on its own tables
       at 10 and 12 ps: pass
   * - DR27
     - Runs signoff-10 and -11 read a low tree hold drift (9.4 and 6.9 ps)
       only because the tree stage's repair stopped with RSZ-0064 and left
       the credit queue links at -1 to +2 ps, while run signoff-09 drifted
       20.8 ps at the tree and 16.3 ps at global route on the same links.
     - high
     - Hold drift counts only endpoints that the stage left at or above
       the margin that it repaired them to in that run (each kept run's
       ``stage_margins.csv``). The cause of the credit queue drift is
       fixed (DR32) before the margins moved.
     - ``make test-stage-drift`` (31 of 31, one case for endpoints left
       short); run signoff-12: tree p99 4.9 ps with 499 of 500 endpoints
       counted, global route 4.3 ps with 494
   * - DR28
     - Power recovery after placement slows paths that the drift check then
       counts as drift of every earlier stage, and at the routed repair
       downsizing stops the Vt-swap step.
     - high
     - No setup recovery; the setup margins stay.
     - none needed: no step changes setup
   * - DR29
     - The placement setup margin costs almost no cells, and hold buffers
       cost little power, so targets of 86.0 mW or 15,500 um2 could not be
       reached by the planned changes.
     - medium
     - Targets from the hold buffers alone: at most 6,000 hold buffers and
       15,900 um2 of standard-cell area (a goal in the sign-off
       configuration), power no higher than 89.6 mW with a breakdown by
       group and unit.
     - run signoff-12: 2,469 hold buffers, 15,560.3 um2 (goals check
       passed), 88.94 mW, split in the Physical design guide, Power by unit
       and group
   * - DR30
     - A reorder after the tree breaks three things: the stitch keys gates
       by the ICGx1 footprint that the tree stage swaps to ICGx4, the scan
       shift check compares the netlist with the placement's chain report,
       and a gate segment spans the gate's column copies.
     - medium
     - ``flow/scan_reorder.tcl`` keys flops by tap, gate copy and leaf from
       the built tree, keeps chain ends, count and lengths, and rewrites
       the chain report in the same step; ``scripts/scan_hold`` keys links
       the same way.
     - run reorder-01 (links across taps 403 to 24; scan shift check passes
       on the reordered netlist and fails on the placement's report); scan
       shift check of run signoff-12: pass
   * - DR31
     - Scan links under different leaves, gate copies or taps start with
       less hold slack than links under one leaf, and the tree stage
       buffered nearly every link (12,072 buffers in run signoff-11).
     - high
     - Chains are reordered along the built tree before its hold repair
       (Physical design guide, Scan chains).
     - runs reorder-01, grt-01 and signoff-12 (1,802 hold buffers at the
       tree stage, 12,072 in run signoff-11)
   * - DR32
     - In run signoff-09 the scan links into
       ``u_hfilter.u_credit_queue.entry`` lost about 22 ps of hold from the
       tree stage to sign-off. Their flops hang under two trunk taps, and
       the capture tap's routed branch is slower than both estimates say.
     - high
     - Tap links keep 12 ps more hold margin at the tree and 5 ps more at
       global route, and the drift check judges them less that extra;
       after the reorder 24 remain.
     - run hold-01; ``make test-stage-drift``; run grt-01 (24 tap links at
       +24.5 ps at the tree stage); stage-drift check of run signoff-12:
       pass
   * - DR33
     - The tree stage's hold repair stopped with RSZ-0064 after one sweep,
       because the resizer counts every visited endpoint towards
       ``-max_passes`` (10,000) and checks it between sweeps.
     - high
     - Both hold repairs take ``-max_passes`` far above any sweep.
     - run hold-01 (+21.0 ps, no RSZ-0064, on run signoff-11's tree); run
       grt-01 (+10.0 ps); run signoff-12 (no RSZ-0064 at either stage)
   * - DR34
     - Placement ended at -50.9 ps in run signoff-11 on ``scan_in[6]``'s
       unbuffered 73 fF net: the scan input buffers were made after the
       stitch, so ``repair_design`` never listed their nets.
     - medium
     - The scan input buffers are made before the other ports are
       buffered, and each chain begins at its end nearer its scan input.
     - run place-05 (+101.0 ps, no slew misses); placement of run
       signoff-12 (+101.0 ps)
   * - DR35
     - The routed repair's full reroute in run signoff-09 left 245 markers
       of the tree builder's spacing rule that no check judged.
     - medium
     - Judged on the run's kept databases: every gap meets the LEF's
       18 nm, and the markers count only against the rule's 36 nm at
       pin-access shapes and library pins where the rule does not apply.
       The branch stays reachable.
     - run signoff-09's record, Markers of the full reroute
   * - DR36
     - The integration guide's Liberty tables were still run signoff-08's.
     - low
     - The guide's figures and tables are brought to run signoff-12, the
       release 1.2 build.
     - ``scripts/views_check/liberty_ports.py`` on run signoff-12's views
       (``runs/signoff-12/liberty_ports.txt``); views read back at SS, TT
       and FF in run signoff-12 (0 misses)
