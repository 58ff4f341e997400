# Tenrec-MIPGEN

Tenrec-MIPGEN (`mipgen`) is the mipmap generation engine of a graphics
processor's copy path. Software writes a descriptor over AHB-Lite, and the
engine reads level N of a texture over a 256-bit AXI4 manager port, filters
it 2:1 in each direction in FP16, writes level N+1 and repeats down to 1x1.
It takes RGBA8 UNORM and sRGB, RGB10A2, R11G11B10F and RGBA16F, filters
even sizes with a box and odd sizes with three-tap polyphase weights, and
keeps levels of 32x32 and smaller on chip in a tail buffer. It is built in
ASAP7 at 1.06 GHz as one flat block with twelve SRAM macros.

![Layout before fill, run signoff-01](runs/signoff-01.png)

The block is **not signed off**. Run signoff-01 built it from a clean
checkout to GDS and ran the whole sign-off and the project's own checks on
it: SIGNOFF FAIL, with 19 checks passed. The items that fail are below, in
`runs/signoff-01.rst` and in `signoff/pending`.

## Targets and results

Figures come from run signoff-01 (`make signoff` on a clean clone, RTL of
commit 30d146a, flow as committed) unless the last column says otherwise.

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: 19 checks pass; routing, lvs, parasitics (one open net), slack, clocks, electrical and sdc fail; mutants open. sdc passes with the later configuration in the early run on the placed design | signoff-01 |
| Core clock at SS 0.63 V 100 C, 5% OCV, 28 ps | 943 ps | worst setup slack -12.5 ps on 11 endpoints (m_axi_wready to the write-back hold register) | signoff-01 |
| Hold, every corner and mode | 0 ps or better | -27.8 ps on 5 to 10 scan-input endpoints | signoff-01 |
| Clock slew at clock pins, TT | 60 ps | 82 ps on 33 of 14,773 pins | signoff-01 |
| Port registers near the mean clock arrival | 47 ps | 66 ps at SS on the reset synchronizer, all 1,422 others within | signoff-01 |
| Static IR drop | 2.5% | pass | signoff-01 |
| DRC (the flow's KLayout deck) | no new rule broken | pass | signoff-01 |
| Routing and LVS | no open, short or marker | one open, on the `clk` port net | signoff-01 |
| Source texels per clock per lane | 1.9 or more | 2.013 at one lane | signoff-01 bench |
| Write response to dependent read | 5 cycles or fewer | 3 cycles in every run | signoff-01 bench |
| Coverage, lines and branches | 90% | 99.2% and 98.8% | signoff-01 |
| Mutants, all and control | 26 of 30, 14 of 20 | 25 of 30, 18 of 20 | signoff-01 |
| Outline | 4:1 | core 397.44 x 99.36 um, die 401.76 x 103.68 um | signoff-01 |
| Starting utilization | 52% | 51.0% at the floorplan, 55.3% routed | signoff-01 |
| Cells, planned about 50,000 | ceiling 100,000 | 104,782 synthesized, 120,199 routed (without fill and taps), at one lane | signoff-01 |
| SLVT share | 35% or less | 0.1% | signoff-01 |
| Scan shift through all 8 chains | every bit | 14,771 flops, no wrong or unknown bit | signoff-01 |
| Four-state reset simulation | no control output unknown | pass: every control output known after reset | signoff-01 |
| Power at the workload | | 92.1 mW | signoff-01 |
| RC correlation, total capacitance M2 to M7 | within 5% | fails on M2 (+7.7%), M4 (+9.0%), M5 (+14.0%) and M7 (-7.1%); M3 and M6 within | signoff-01 |
| RC correlation, global-route slack | 95% of 500 endpoints within 25 ps | fails: 64.0% within 25 ps, median -22.5 ps | signoff-01 |
| Stage margins cover the drift to sign-off | | fails for place (setup 14.3 ps, hold 10.8 ps over margins of 0) and grt hold (27.3 ps over 10); cts covered | signoff-01 |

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

Each failed sign-off item stands in `signoff/pending` with its figure and
cause. In short:

- One open net, `clk`, between its pin and the first tree buffer, fails
  routing, lvs and parasitics in run signoff-01. The router reported no
  marker; the cause is not found yet.
- Setup misses by 12.5 ps on 11 endpoints behind `m_axi_wready`, and hold by
  up to 28 ps on 5 to 10 scan inputs. The routed repair stage closed both on
  the flow's own extraction, which differs from sign-off's; the correlation
  of the two is below.
- 80 to 152 pins exceed the 320 ps slew limit, because the routed repair
  stage repairs timing and not slew. 33 clock pins on one leaf net reach
  82 ps at TT (limit 60), and the reset synchronizer's second flop is
  clocked 66 ps from the mean arrival (limit 47).
- The scan ports' function-mode delays had no port budget in run
  signoff-01 (sdc failed). `signoff/mipgen.toml` now gives them the AXI4
  budgets, and sdc passes in the early sign-off of the placed design; the
  whole run has not been repeated.
- RC correlation fails: the platform's per-layer capacitance is 8 to 14%
  high on M2, M4 and M5 and 7% low on M7 against sign-off's extraction, and
  only 64% of the 500 worst setup endpoints are within 25 ps. The corrected
  values are in `scripts/rc_correlation/layer_rc.tcl`; the flow does not read
  them yet.
- The stage margins do not cover the drift seen in signoff-01 at placement
  (setup 14.3 ps, hold 10.8 ps) and at global route (hold 27.3 ps).
- The flow's own extraction after routing reads 98 ps more setup slack than
  sign-off, so its route and final summaries and the routed repair stage
  misjudge timing.
- Mutants: 25 of 30 caught against a bar of 26; the survivors are described
  in `signoff/pending`.
- The routed cell count (120,199) is above the ceiling of 100,000 that the
  limits name and about twice the planned 50,000. The filters alone are about
  60,000 cells at one lane (`runs/synth_lanes.rst`), and the flow added about
  10,000 hold buffers, most of them on scan chain links between clock
  branches (`runs/flow-05.rst`).
- Detailed routing peaks at 37 GB, so two routing runs can't share this
  machine.
- Duplicated structure remains in the RTL (level geometry in the sequencer
  and write-back, the stage pipe and credit queue at the end of both
  filters), and `filter_channel`'s enable port is tied to 1 everywhere.
- The clock slew on the `clk` port's own net (159 ps at SS from the pin to
  the root buffer) is not measured by a script of the project's; the SDC
  sets no clock slew limit, and sign-off judges slew at the register pins.
