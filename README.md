# Tenrec-MIPGEN

Tenrec-MIPGEN (`mipgen`) is the mipmap generation engine of a graphics
processor's copy path. Software writes a descriptor over AHB-Lite, and the
engine reads level N of a texture over a 256-bit AXI4 manager port, filters
it 2:1 in each direction in FP16, writes level N+1 and repeats down to 1x1.
It takes RGBA8 UNORM and sRGB, RGB10A2, R11G11B10F and RGBA16F, filters
even sizes with a box and odd sizes with three-tap polyphase weights, and
keeps levels of 32x32 and smaller on chip in a tail buffer. It is built in
ASAP7 at 1.06 GHz as one flat block with twelve SRAM macros.

![Layout before fill, run signoff-05](runs/signoff-05.png)

The block is **not signed off**. Run signoff-05 built it from a clean
checkout to GDS and ran the whole sign-off and the project's own checks on
it in one pass: SIGNOFF FAIL, with 25 checks passed, mutants open and clocks
failed. Setup, hold, the slew limit and port skew (which failed in run
signoff-04) are met in both modes at every corner. The clocks check fails
on clock slew at the two reset synchronizer flops, 81.95 ps at TT against
60 ps, which was not on the pending list when the run began; it is now. Of
the project's own checks, RC correlation fails on M7 alone. The items that
fail are below, in `runs/signoff-05.rst` and in `signoff/pending`.

## Targets and results

Figures come from run signoff-05 (`SIGNOFF_RECORD=1 make signoff` on a clean
clone with an empty build folder at commit 85354f4, RTL of commit 30d146a)
unless the last column says otherwise. Closed in that run: port skew, and
the slack and split-extraction parts of RC correlation. Failed in it: clock
slew at TT and M7's capacitance in RC correlation.

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: 25 checks pass; clocks fails (clock slew at TT), mutants open | signoff-05 |
| Core clock at SS 0.63 V 100 C, 5% OCV, 28 ps | 943 ps | worst setup slack +10.7 ps | signoff-05 |
| Hold, every corner and mode | 0 ps or better | +0.8 ps (FF) | signoff-05 |
| Clock slew at clock pins, TT | 60 ps | fails: 81.95 ps on the 2 reset synchronizer flops; 58.3 ps on the next pin | signoff-05 |
| Port registers near the mean clock arrival | 47.15 ps | 40.5 ps | signoff-05 |
| Slew at every pin | 320 ps | 289.5 ps (SS, at `place15258/A`) | signoff-05 |
| Static IR drop | 2.5% | 2.16% | signoff-05 |
| DRC (the flow's KLayout deck) | no new rule broken | pass, on the 91 of 451 windows drawn | signoff-05 |
| Routing and LVS | no open, short or marker | pass; the router left no marker, and the routed repair stage made 6 Vt swaps and routed nothing again | signoff-05 |
| Source texels per clock per lane | 1.9 or more | 2.013 at one lane | signoff-05 bench |
| Write response to dependent read | 5 cycles or fewer | 3 cycles in every run | signoff-04 bench |
| Coverage, lines and branches | 90% | 99.2% and 98.8% | signoff-05 |
| Mutants, all and control | 26 of 30, 14 of 20 | 25 of 30, 18 of 20 | signoff-05 |
| Outline | 4:1 | core 397.44 x 99.36 um, die 401.76 x 103.68 um | signoff-04 |
| Starting utilization | 52% | 51.0% at the floorplan, 55.0% routed | signoff-05 |
| Cells, planned about 50,000 | ceiling 100,000 | 104,782 synthesized, 119,478 routed (without fill and taps), at one lane | signoff-05 |
| SLVT share | 35% or less | 0.2% | signoff-05 |
| Power at the workload | | 91.8 mW | signoff-05 |
| Scan shift through all 8 chains | every bit | 14,771 flops, no wrong or unknown bit | signoff-05 |
| Four-state reset simulation | no control output unknown | pass: every control output known after reset | signoff-05 |
| RC correlation, total capacitance M2 to M7 | within 5% | fails: M2 to M6 within 2.5%, M7 -6.3% on 1,267 um of wire | signoff-05 |
| RC correlation, global-route slack | 95% of 500 endpoints within 25 ps | 98.2% within 25 ps, median -1.3 ps | signoff-05 |
| Stage margins cover the drift to sign-off | | pass: setup drift -11.6, -20.0 and -9.7 ps at place, cts and grt; hold drift 6.9 ps at grt over 10 | signoff-05 |

RTL freeze is declared at commit 30d146a (see `runs/rtl-freeze.rst`): 104,794
synthesized cells of 13,356 um2, a core of 397.44 x 99.36 um (39,490 um2) and
a die of 401.76 x 103.68 um (41,654 um2) at 51.0% starting utilization.

## Using the repository

The sign-off command `signoff` (installed on the machine) is the project's
sign-off, and the repository needs it along with Yosys, OpenROAD, Verilator,
Icarus Verilog and KLayout, the ASAP7 platform in `$FLOW_HOME`, and Python 3.

| Command | What it does |
| --- | --- |
| `make ci` | the landing checks: sign-off of lock, design, bench and mutants, the flow through placement, the early sign-off of the placed design, and the floorplan check |
| `make signoff` | the layout from RTL to GDS and the hand-off views, `signoff run signoff/mipgen.toml` with every check, then the project's own checks (`SIGNOFF_RECORD=1` writes `runs/signoff.csv`) |
| `make place`, `make grt`, `make final`, `make gds`, `make views` | the flow up to a stage, into `build/mipgen` |
| `make unit` | unit tests of the filter and format arithmetic |
| `make model` | the Murphi models of the row scoreboard and the tail overwrite (needs Debian's `rumur`; not run in CI) |
| `make cases` | regenerates `tests/cases` from the reference model |

The test command that CI runs is `make ci`.

## Documents

- `doc/plan.rst`: the specification (function, arithmetic, units)
- `doc/interface.rst`: ports, registers, resets and ordering
- `doc/physical.rst`: floorplan, power grid, clock plan and budgets
- `doc/integration.rst`: what the block needs around it
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/`: the table of runs (`runs.csv`), sign-off figures (`signoff.csv`), RTL freeze and a record of each run that decided something

## Open items

Each failed sign-off item and own check stands in `signoff/pending` with its
figure and cause. In short:

- Clock slew: the clock pins of both reset synchronizer flops have 81.95 ps
  at TT against 60 ps (run signoff-05; 58.0 ps in run signoff-04 with the
  same cells in the same places). Their leaf net joins them, at the west
  edge, with six clock-domain crossing flops about 90 um away, although the
  tree stage asks for clusters of at most 40 um. The routed repair can't
  mend a wire without routing again. The two worst setup endpoints at
  sign-off (`m_axi_rready` and `m_axi_wvalid`, +10.7 and +13.9 ps) start at
  the second of those flops. The global-route estimate already read 79.6 ps
  of clock slew there at SS, but no stage reads
  clock-pin slew. A probe of the tree stage that buffers registers far
  from their clock driver took the worst clock-pin slew at global route to
  44.0 ps, but pushed a lone port register beyond the port skew target
  (`runs/signoff-05.rst`); the mend still has to be landed and run.
- RC correlation: M7's capacitance is 6.3% under the extraction on its
  1,267 um of wire; the flow's value came from run signoff-04, which read
  8.7% the other way. M7's extracted capacitance per um moves from run to
  run on so little wire, and why was not analysed. The slack comparison
  (98.2% of 500 endpoints within 25 ps) and the split extraction pass.
- Mutants: 25 of 30 caught against a bar of 26; the survivors are described
  in `signoff/pending`. Mutants 16 and 23 change their unit's data outputs
  while the valid is low (the unit-level miters of `scripts/mutant_proofs`
  find it in two cycles), and no test at the block's pins has shown a
  difference. Sign-off's own proofs for the survivors stop at a 20 s CPU
  limit.
- Every incremental detailed route on a routed database has stopped with
  DRT-1231 on the scan enable pin of an unchanged flop: on signoff-02's
  layout whatever set of nets was routed again, and on signoff-03's layout
  in a probe with 21 hold buffers. The routed repair stage therefore mends
  setup by Vt swaps and adds a cell only where those leave a miss, at the
  cost of routing every net again. The cause inside the router was not found.
- Hold at FF is met by 0.8 ps, and the worst pin slew is 289.5 ps against
  320 ps (235 ps in run signoff-04).
- The routed cell count (119,478) is above the ceiling of 100,000 that the
  limits name and about twice the planned 50,000. The filters alone are about
  60,000 cells at one lane (`runs/synth_lanes.rst`), and the tree stage added
  8,203 hold buffers in run signoff-05, most of them, as in the run of
  `runs/flow-05.rst`, on scan chain links between clock branches.
- Detailed routing peaks at 36 to 40 GB, so two routing runs can't share
  this machine.
- Duplicated structure remains in the RTL (level geometry in the sequencer
  and write-back, the stage pipe and credit queue at the end of both
  filters), and `filter_channel`'s enable port is tied to 1 everywhere.
- The clock slew on the `clk` port's own net (112 ps at SS from the pin to
  the root buffer, 182 um away, in run signoff-03) is not measured by a
  script of the project's; the SDC sets no clock slew limit, and sign-off
  judges slew at the register pins.
