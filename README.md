# Tenrec-MIPGEN

Tenrec-MIPGEN (`mipgen`) is the mipmap generation engine of a graphics
processor's copy path. Software writes a descriptor over AHB-Lite, and the
engine reads level N of a texture over a 256-bit AXI4 manager port, filters
it 2:1 in each direction in FP16, writes level N+1 and repeats down to 1x1.
It takes RGBA8 UNORM and sRGB, RGB10A2, R11G11B10F and RGBA16F, filters
even sizes with a box and odd sizes with three-tap polyphase weights, and
keeps levels of 32x32 and smaller on chip in a tail buffer. It is built in
ASAP7 at 1.06 GHz as one flat block with twelve SRAM macros.

![Layout before fill, run signoff-08](runs/signoff-08.png)

This is **release 1.0** of the block and of its flow. The block is **not
signed off**: run signoff-08, the release build, gave SIGNOFF OPEN with 26
checks passed and one open, the mutants (25 of 30 caught against a bar of
26), and the release run on the same build (`signoff run --release`) gave
SIGNOFF FAIL, since at a release an open item fails. Timing, hold, clock slew at the
register clock pins, port skew, slew and load, IR drop, DRC, LVS, routing,
coverage and gate-level simulation pass. Of the project's own checks, the
floorplan, scan shift, four-state reset and views read-back pass, and the
clock tree slew at every pin, the RC correlation (M7 and the split item)
and the stage margin at placement fail. The open items are below, in
`runs/signoff-08.rst` and in `signoff/pending`.

## Targets and results

Figures come from run signoff-08: `SIGNOFF_RECORD=1 make signoff` on a
clean clone with an empty build folder at commit 0223ba5, moved on to
70a6ee1 during detailed routing. Between the two only documents, run
records, a Liberty reading script and the RC correlation check's split
session changed, which no stage reads. The
RTL is that of the freeze (commit 30d146a). The commits after 70a6ee1
change documents, run records and `signoff/pending` only. Sign-off ran
again on the same build at commit aeca62d with the final pending rows:
SIGNOFF OPEN, 27 checks passed, mutants open
(`runs/signoff-08/signoff_verdicts_aeca62d.txt`).

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass, none fails, mutants open | signoff-08 |
| Release verdict (`--release`) | SIGNOFF PASS | SIGNOFF FAIL: 27 checks pass; mutants fail, as an open item does at a release | signoff-08 |
| Core clock at SS 0.63 V 100 C, 5% OCV, 28 ps | 943 ps | worst setup slack +13.1 ps | signoff-08 |
| Hold, every corner and mode | 0 ps or better | +5.5 ps (FF) | signoff-08 |
| Clock slew at register clock pins, TT | 60 ps | 57.6 ps | signoff-08 |
| Port registers near the mean clock arrival | 47.15 ps | 24.0 ps (`clk`, SS) | signoff-08 |
| Slew at every pin | 320 ps | 271 ps (SS) | signoff-08 |
| Static IR drop | 2.5% | 1.97% | signoff-08 |
| DRC (the flow's KLayout deck) | no new rule broken | pass | signoff-08 |
| Routing and LVS | no open, short or marker | pass; the router left no marker | signoff-08 |
| Source texels per clock per lane | 1.9 or more | 2.013 at one lane | signoff-08 bench |
| Write response to dependent read | 5 cycles or fewer | 3 cycles in every run | signoff-08 bench |
| Coverage, lines and branches | 90% | 99.2% and 98.8% | signoff-08 |
| Mutants, all and control | 26 of 30, 14 of 20 | 25 of 30, 18 of 20 | signoff-08 |
| Outline, a 4:1 die | 41,225 to 41,226 um2 | die 406.08 x 101.52 um (41,225 um2), core 401.76 x 97.2 um | signoff-08 |
| Starting utilization | 52% | 51.6% at the floorplan, 55.8% routed | signoff-08 |
| Cells, planned about 105,000 synthesized | 1.5 times that at synthesis | 104,782 synthesized, 120,146 routed (without fill and taps), at one lane | signoff-08 |
| SLVT share | 35% or less | 1.3% | signoff-08 |
| Power at the workload | | 88.8 mW | signoff-08 |
| Scan shift through all 8 chains | every bit | pass: 14,771 flops, no wrong or unknown bit | signoff-08 |
| Four-state reset simulation | no control output unknown | pass | signoff-08 |
| Hand-off views read back, SS, TT and FF | outline, pin edges, arcs, both mode SDCs | pass, 0 misses | signoff-08 |
| Clock tree slew at every pin, each mode and corner | 60 ps | fails: 122.3 ps at FF and 117.3 ps at SS on leaf and macro buffer inputs, 50 to 66 pins over; register clock pins at most 64.1 ps (SS) | signoff-08 |
| RC correlation, total capacitance M2 to M7 | within 5% | fails on M7: -6.7% on 1,024 um; M2 to M6 within 2.4% | signoff-08 |
| RC correlation, global-route slack | 95% of 500 endpoints within 25 ps | pass: 100% within 25 ps, median -0.7 ps | signoff-08 |
| Stage margins cover the endpoint drift to sign-off | p99 within the margin | fails at placement setup: 117.2 ps against 110 ps; tree and global route (51.2 and 37.0 ps against 53 and 40 ps) and every hold drift covered | signoff-08 |

RTL freeze is declared at commit 30d146a (see `runs/rtl-freeze.rst`): 104,794
synthesized cells of 13,356 um2, a die of 406.08 x 101.52 um (41,225 um2)
and a core of 401.76 x 97.2 um (39,051 um2) at 51.6% starting utilization.

## Hand-off views

`make views` (part of `make signoff`) writes the views into
`build/mipgen/views`: the GDS with the standard cells merged (the SRAM
macros have no layout in the platform and stay empty), an abstract LEF, the
final netlist, one SPEF (sign-off extracts once and times SS, TT and FF on
it), a Liberty model at SS, TT and FF, each written in a session of its own,
and one SDC for each mode (`mipgen_func.sdc`, `mipgen_shift.sdc`) written
by `write_sdc`, which sources no file. The integration guide describes them,
and `make views-check` reads them back as integration would.

## Using the repository

The sign-off command `signoff` (installed on the machine) is the project's
sign-off, and the repository needs it along with Yosys, OpenROAD, Verilator,
Icarus Verilog and KLayout, the ASAP7 platform in `$FLOW_HOME`, and Python 3.

| Command | What it does |
| --- | --- |
| `make ci` | the landing checks: sign-off of lock, design, bench and mutants, the flow through placement, the early sign-off of the placed design, and the floorplan check |
| `make signoff` | the layout from RTL to GDS and the hand-off views, `signoff run signoff/mipgen.toml` with every check, then the project's own checks (`SIGNOFF_RECORD=1` writes `runs/signoff.csv`) |
| `make place`, `make grt`, `make final`, `make gds`, `make views` | the flow up to a stage, into `build/mipgen` |
| `make views-check` | reads the hand-off views into a one-instance top per corner as integration would, and checks the outline, the pin edges and the port timing on the block's budgets (`VIEWS_DIR` names other views; `make test-views-check` tests the check) |
| `make clock-slew` | the slew at every clock tree pin of the final layout in both modes at SS, TT and FF, on sign-off's extraction (`make test-clock-slew` tests the check) |
| `make unit` | unit tests of the filter and format arithmetic |
| `make model` | the Murphi models of the row scoreboard and the tail overwrite (needs Debian's `rumur`; not run in CI) |
| `make cases` | regenerates `tests/cases` from the reference model |

The test command that CI runs is `make ci`.

## Documents

- `doc/plan.rst`: the specification (function, arithmetic, units)
- `doc/interface.rst`: ports, registers, resets and ordering
- `doc/physical.rst`: floorplan, power grid, clock plan and budgets
- `doc/flow.rst`: the flow handed on to other blocks, with what a block supplies, the stages, the frozen set-up and the known limits
- `doc/integration.rst`: the outline and pin map, clocks and resets, power, port budgets and the Liberty model's figures, the hand-off views, scan and what the block needs around it
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/`: the table of runs (`runs.csv`), sign-off figures (`signoff.csv`), RTL freeze and a record of each run that decided something

## Open items

Each open sign-off item and failed own check stands in `signoff/pending`
with its figure, cause and attempts. In short:

- Mutants: 25 of 30 caught against a bar of 26 (control 18 of 20). The
  survivors 0 and 24 change only the NaN encoding that the filter's
  canonical NaN makes equal, 13 a weight load where the one lane subtracts
  zero, and 23 a tail macro's data only while its valid is low. Survivor 16
  shows at the pins only after an abort with no write in flight, where the
  design can reload at the same edge, so no rule at the pins tells the two
  apart (run mutant-16). Sign-off's set-aside rule covers 16 and 23, but
  its analysis stops under a CPU limit of 26 s at patience 3 and 8, so the
  pending row's reason starts with `tool:`.
- Clock tree slew at every pin: run signoff-08's tree read 122.3 ps at FF
  and 117.3 ps at SS against 60 ps. The tree is now laid out for the
  outline (trunk, gate copies per column, the builder's clusters under each
  copy; Physical design guide, Clock plan). On run signoff-08's placement
  at global route its slowest pin read 63.0, 51.0 and 49.2 ps at SS, TT
  and FF, still 3.0 ps over at SS (run tree-01). It has not yet been judged
  on a routed layout.
- RC correlation: M7 now takes the capacitance that the global-route stage
  predicts from its own route's neighbour share, which read -2.5% on run
  signoff-08's layout (-6.7% with the single value) and -0.2% on run
  signoff-07's. The split item's two nets of run signoff-08 came from
  coupling to wires that sign-off's extraction drops, now taken off the
  neighbour too. The prediction's scale was fitted on one run and judged on
  one.
- Stage margins: at placement the setup drift of the write-back registers
  behind `m_axi_wready` (p99 117.2 ps in run signoff-08) exceeds the margin
  of 110 ps. Placement has ideal clocks, and about half of that drift is
  the tree's latency between the port reference register and the
  write-back branch. The margins have not yet been set from a run with the
  new tree.
- Register clock slew at TT was 57.6 ps against 60 ps in run signoff-08,
  5.1 ps more than in run signoff-07, on a leaf net with 66 of its 86 um of
  wire on M2 and M3. The new clusters read 32.8 ps at TT at global route
  (run tree-01).
- The routed repair's buffering and incremental routing were exercised only
  on a copy of run signoff-07's build (run eco-02, 45.3 GB peak).
- Views: the Liberty models are in function mode only. They now carry
  `pg_pin` groups and port limits, and each view has a make rule of its
  own. Each view SDC counts the port budgets from one register clock pin
  chosen with three corners loaded, while sign-off chooses one at each
  corner.
- Frozen flow: the project's floorplan check holds this block's 12 macros
  and pin sides (flow guide, Known limits).
- Detailed routing peaks at 36.3 GB, so two routing runs can't share this
  machine.
- Duplicated structure remains in the RTL (level geometry in the sequencer
  and write-back, the stage pipe and credit queue at the end of both
  filters), and `filter_channel`'s enable port is tied to 1 everywhere.
