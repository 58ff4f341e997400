Filter channel synthesis
========================

One ``filter_channel`` was synthesized on its own and timed at the SS corner
before the rest of the block, because it is the largest arithmetic unit and
the block holds sixteen of them at two lanes. It meets 943 ps in every stage
after the stages were rebalanced, but it needs about three times the cells
that the plan allows for it.

How it was run
--------------

You run everything in a scratch folder outside the repository. Unpack the
ASAP7 LVT SS libraries once and write the ABC drive and load settings:

.. code-block:: sh

   mkdir lib
   for f in $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_LVT_SS_nldm_*.lib.gz; do
     zcat $f > lib/$(basename $f .gz)
   done
   cp $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib lib/
   printf 'set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.898\n' > abc.constr

For timing, the channel is placed in a harness (``channel_harness.sv``) that
registers every input, ``enable`` included, so that stage 1 starts at a flop
like the other stages. The result already leaves the channel from a flop.

.. code-block:: systemverilog

   module channel_harness (
     input  logic        clk,
     input  logic        enable,
     input  logic [15:0] tap0, tap1, tap2,
     input  logic [14:0] weight0, weight1, weight2,
     output logic [15:0] result
   );
     logic        enable_q;
     logic [15:0] tap0_q, tap1_q, tap2_q;
     logic [14:0] weight0_q, weight1_q, weight2_q;

     always_ff @(posedge clk) begin
       enable_q <= enable;
       {tap0_q, tap1_q, tap2_q} <= {tap0, tap1, tap2};
       {weight0_q, weight1_q, weight2_q} <= {weight0, weight1, weight2};
     end

     filter_channel u_channel (.clk, .enable(enable_q), .tap0(tap0_q), .tap1(tap1_q),
                               .tap2(tap2_q), .weight0(weight0_q), .weight1(weight1_q),
                               .weight2(weight2_q), .result);
   endmodule

The synthesis script ``synth.ys`` follows the flow's own steps (Kogge-Stone
adders, ABC with the speed script) without the full-adder extraction.
``$FLOW_HOME`` is ``/opt/orfs/flow`` on this machine. ``LIBS`` stands for the
five ``-liberty lib/...`` options of the unpacked files and ``DONT_USE`` for
``-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*``,
both written out in the real script.

.. code-block:: text

   read_slang /work/main/rtl/filter_channel.sv channel_harness.sv --top channel_harness
   hierarchy -top channel_harness
   synth -run :fine -extra-map /opt/orfs/flow/platforms/common/lcu_kogge_stone.v
   synth -run fine: -extra-map /opt/orfs/flow/platforms/common/lcu_kogge_stone.v
   opt -purge
   rename -wire
   dfflibmap -liberty lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib DONT_USE
   opt
   setundef -zero
   abc -script /opt/orfs/flow/scripts/abc_speed.script LIBS DONT_USE -constr abc.constr
   splitnets
   opt_clean -purge
   hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
   tee -o stat.txt stat LIBS
   write_verilog -noattr channel_netlist.v

``synth_channel.ys`` is the same script on ``filter_channel.sv`` alone with
``filter_channel`` as the top, and it gives the cell count of one channel.
The timing script ``sta.tcl`` reads the five libraries and the harness
netlist, then reports the worst path into the flops of each stage:

.. code-block:: tcl

   create_clock -name clk -period 943 [get_ports clk]
   set_clock_uncertainty 28 [get_clocks clk]
   set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
   set_output_delay 0 -clock clk [all_outputs]
   foreach {stage pattern} {
     1 {u_channel\.(product_q|scale_q|negative_q|(nan|infinity|infinity_sign)_q\[1\]).*}
     2 {u_channel\.(low_sum_q|low_carry_q|high_sum_q|high_carry_q|late_one_q|(nan|infinity|infinity_sign)_q\[2\]).*}
     3 {u_channel\.(coarse_q|fine_q|exponent_q|sign_q|(nan|infinity|infinity_sign)_q\[3\]).*}
     4 {u_channel\.(upper_q|sticky_q|result_exponent_q|result_sign_q|(nan|infinity|infinity_sign)_q\[4\]).*}
     5 {result.*}
   } {
     puts "stage $stage"
     report_checks -to [get_pins -of_objects [get_cells -regexp $pattern] -filter "direction == input"] \
       -path_delay max -format end -digits 0
   }

The three commands take under 30 seconds, one thread each.

.. code-block:: sh

   yosys -q -l synth.log synth.ys
   yosys -q -l synth_channel.log synth_channel.ys
   sta -no_init -exit sta.tcl

Results
-------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Cell area (um2)
     - Flops
   * - ``filter_channel`` alone
     - 6,638
     - 792.5
     - 302
   * - harness with the channel
     - 6,886
     - 846.6
     - 396

The table gives the worst path into each stage from the harness run. An
arrival includes the 70 ps clock-to-output of the launching flop, and the
required time allows for the 28 ps uncertainty and the setup time.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Arrival (ps)
     - Slack (ps)
   * - 1
     - decode, three 11 x 15 multiplies (carry-save tree and adder)
     - 836
     - 62
   * - 2
     - alignment by exponent, 3:2 compression, low 29 bits of the sum
     - 833
     - 76
   * - 3
     - high 29 bits of the sum, leading-zero count, shift by 0, 16 or 32
     - 838
     - 71
   * - 4
     - shift by 0 to 15, sticky bit and the owed one
     - 758
     - 150
   * - 5
     - round to nearest even, pack, special values
     - 538
     - 362

.. code-block:: text

   u_channel.product_q[76]$_DFFE_PP_/D (DFFHQx4_ASAP7_75t_L)   899   836    62 (MET)
   u_channel.low_sum_q[28]$_DFFE_PP_/D (DFFHQx4_ASAP7_75t_L)   908   833    76 (MET)
   u_channel.coarse_q[31]$_DFFE_PP_/D (DFFHQx4_ASAP7_75t_L)   908   838    71 (MET)
   u_channel.upper_q[11]$_DFFE_PP_/D (DFFHQx4_ASAP7_75t_L)   908   758   150 (MET)
   result[8]$_SDFFCE_PP0P_/D (DFFHQx4_ASAP7_75t_L)   900   538   362 (MET)

The longest stage holds about 770 ps of logic after the launching flop.

Rebalancing
-----------

The first version followed the plan's split (multiply, align, add, normalize,
round) with the operators left to synthesis. It missed in four stages. ABC
turned the 58-bit absolute value and the priority leading-zero count into
long chains, the mapped multiplier tree was slow, and the aligned terms made
a 174-bit register. The channel was changed as follows:

* The multiplier is written as a carry-save tree of five levels and one
  adder.
* A negative term enters the sum as its one's complement. The ones it owes
  go into the free low bit of the carry vector, the adder's carry and a flag
  for stage 4, so no term is negated.
* The 58-bit sum is split across stages 2 and 3 at bit 29, which also makes
  the register after alignment 88 bits instead of 174.
* A negative sum is not negated either. It is normalized as its one's
  complement, and the owed one is added afterwards with a 45-bit AND and a
  12-bit increment.
* The leading-zero count is a tree over bits 56 to 25 only, because the
  shift stops at 32 at the subnormal boundary.

.. list-table::
   :header-rows: 1

   * - Version
     - Harness cells
     - Stage 1
     - Stage 2
     - Stage 3
     - Stage 4
     - Stage 5
   * - first
     - 7,798
     - 1027
     - 975
     - 954
     - 1058
     - 449
   * - rebalanced
     - 6,886
     - 836
     - 833
     - 838
     - 758
     - 538

The stage figures are arrivals in ps against a required time of about 900 ps.

What the figures mean for the block
-----------------------------------

The plan allows about 2,200 cells a channel, or about 35,000 for the sixteen
channels at two lanes. At 6,638 cells a channel the sixteen channels need
about 106,000 cells. That is above the ceiling of 100,000 cells in the locked
limits before any other unit is counted, and about twice the planned 50,000
for the whole block.

Most of the cells are in the three multipliers. One multiplier synthesized
alone between flops maps to about 920 cells, because every full adder
becomes two XNOR gates and a majority gate. The 302 flops and the enable
multiplexer in front of each take about 600 more. The flow's full-adder
extraction (``extract_fa`` with ``FAx1`` cells) gives the same count (6,878
harness cells) and misses timing by up to 406 ps, since it also turns adder
carry chains into rippling cells. Booth encoding of the multiplier adds cells.

The size estimate must therefore be revised, or fewer channels built. The
vertical filter is busy half of the time, so it could share four channels
between its two lanes. With the horizontal filter at eight channels, that
gives twelve channels (about 80,000 cells). One lane (eight channels) gives
about 53,000 cells.

Seven stages for placement
--------------------------

The first placement of the block missed by about 330 ps inside the
channels, worst at ``exponent_q`` of stage 3, where the upper half of the
sum, the leading-zero count and the coarse shift share one stage. The
margins above were taken without derate, wires or scan flops, and 62 to
76 ps was not enough once every flop had a scan multiplexer in front of it
and the channels were spread over the core. The channel now has seven
stages, and ``FILTER_LATENCY`` is 7. The horizontal and vertical filters
size their valid, mask and last pipes from that constant.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - decode, partial products and the carry-save tree of each multiply
   * - 2
     - final adder of each product
   * - 3
     - alignment by exponent, 3:2 compression of the three terms
   * - 4
     - 58-bit add, sign and one's complement
   * - 5
     - leading-zero count, shift by a multiple of 8
   * - 6
     - shift by 0 to 7, sticky bit and the owed one
   * - 7
     - round to nearest even, pack, special values

The sum is no longer split at bit 29, because the 58-bit add fits in one
stage on its own. The coarse shift steps by 8 instead of 16, which moves one
multiplexer level from stage 6 into stage 5.

To time the channel closer to the layout, you change the scripts above in
three places. ``dfflibmap`` is given ``-dont_use DFFHQx4* -dont_use
DFFHQNx2* -dont_use DFFHQNx3*`` so that every flop maps to
``DFFHQNx1_ASAP7_75t_L``. Every such flop in the harness netlist is then
replaced with ``SDFHx1_ASAP7_75t_L``, with ``SE`` and ``SI`` tied low, so
that the scan flop's setup and clock-to-output are in every path. The
timing script adds the derate after the uncertainty:

.. code-block:: tcl

   set_timing_derate -early 0.95
   set_timing_derate -late 1.05

The target is 150 ps of slack in every stage, which is what the wires of
the placed block are expected to take. The same setup was run on the five
stage version for comparison, and each column counts the stages of its own
version.

.. list-table::
   :header-rows: 1

   * - Stage
     - Five stages, slack (ps)
     - Seven stages, arrival (ps)
     - Seven stages, slack (ps)
   * - 1
     - -11
     - 524
     - 361
   * - 2
     - -6
     - 517
     - 371
   * - 3
     - -17
     - 501
     - 386
   * - 4
     - 142
     - 586
     - 310
   * - 5
     - 328
     - 458
     - 438
   * - 6
     -
     - 573
     - 315
   * - 7
     -
     - 575
     - 322

.. code-block:: text

   u_channel.tree_q[60]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)   885   524   361 (MET)
   u_channel.product_q[77]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)   888   517   371 (MET)
   u_channel.partial_sum_q[24]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)   888   501   386 (MET)
   u_channel.ones_complement_q[53]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)   897   586   310 (MET)
   u_channel.exponent_q[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)   897   458   438 (MET)
   u_channel.upper_q[11]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)   888   573   315 (MET)
   result[1]$_SDFFCE_PP0P_/D (SDFHx1_ASAP7_75t_L)   897   575   322 (MET)

The worst stage is now stage 4 at 310 ps, with 77 ps of clock-to-output
from the scan flop. Without the derate every stage gains 22 to 28 ps.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells, five stages
     - Cells, seven stages
     - Flops, five stages
     - Flops, seven stages
   * - ``filter_channel`` alone
     - 6,684
     - 7,035
     - 302
     - 548
   * - harness with the channel
     - 6,965
     - 7,157
     - 396
     - 642

The cell counts include the flops. Both versions were mapped with
``DFFHQNx1``, so the five stage figures differ slightly from the first
table. Each channel gains 246 flops and about 350 cells, or about 2,800
cells for eight channels. The unit test of the filter passes with the new
latency.

Not checked
-----------

* Placement, wires and clock skew. The figures are from synthesis with ideal
  clocks.
* Scan flops in the five stage figures. The seven stage figures use
  ``SDFHx1`` with ``SE`` tied low, so the shift path is not timed.
* The seven stage channel in the placed block. The 150 ps set aside for
  wires is an estimate.
* Logic in front of the taps or weights. Stage 1 assumes that they come
  straight from flops.
* Hold, the other corners and power.
