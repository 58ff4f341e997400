# Tenrec-MIPGEN

Tenrec-MIPGEN (`mipgen`) is the mipmap generation engine of a graphics
processor's copy path. Software writes a descriptor over AHB-Lite, and the
engine reads level N of a texture over a 256-bit AXI4 manager port, filters
it 2:1 in each direction in FP16, writes level N+1 and repeats down to 1x1.
It takes RGBA8 UNORM and sRGB, RGB10A2, R11G11B10F and RGBA16F, filters
even sizes with a box and odd sizes with three-tap polyphase weights, and
keeps levels of 32x32 and smaller on chip in a tail buffer. It is built in
ASAP7 at 1.06 GHz as one flat block with twelve SRAM macros.

![Layout before fill, run signoff-11](runs/signoff-11.png)

This is **release 1.1** of the block and of its flow. The block is **not
signed off**. Run signoff-11, the release build, gave SIGNOFF OPEN: 26
checks passed, and only the mutants stayed open (25 of 30 caught against a
bar of 26), under a pending row whose reason starts with `tool:`, because
sign-off's set-aside analysis of the two survivors that its rule covers
stops under a CPU limit. The release run on the same build (`signoff run
--release`) gave SIGNOFF FAIL with 27 checks passed, the comparison
with `runs/signoff.csv` included, since at a release an open item fails
(`runs/signoff-11/release_verdicts.txt`). Timing, hold, clock slew at the
register clock pins, port skew, slew and load, IR drop, DRC, LVS, routing,
coverage, equivalence to the RTL and to the synthesized netlist and
gate-level simulation pass. The project's own checks (floorplan, scan
shift, four-state reset, clock tree slew at every pin, RC correlation,
views read-back and stage margins) pass; the stage-margin check passed
only when run again with the check of commit 390dd2a on the run's own
tables, since in the run it stopped on a tree-stage clock gate copy that
has no placement endpoint (`runs/signoff-11.rst`). The open items are
below and in `signoff/pending`.

## Targets and results

Figures come from run signoff-11: `SIGNOFF_RECORD=1 make signoff` on a
clean clone with an empty build folder at commit 56f870d (20:37 to 23:31
on 2026-12-28, one pass), whose flow built and signed off release 1.1,
released at commit 6a58704. The RTL is that of the freeze (commit 30d146a).
The later changes to `flow/place.tcl`, `flow/scan_stitch.tcl`,
`flow/cts.tcl`, `flow/scan_reorder.tcl`, `flow/cts_repair.tcl`,
`flow/grt.tcl`, `flow/settings.tcl`, `scripts/stage_drift/margins.csv`
(hold margins of 10 and 12 ps) and `signoff/mipgen.toml` (the goal of
15,900 um2 of standard-cell area) have not been run to sign-off.

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass, mutants open under a `tool:` row (`runs/signoff-11/signoff_verdicts.txt`) | signoff-11 |
| Release verdict (`--release`) | SIGNOFF PASS | SIGNOFF FAIL at 390dd2a: 27 checks pass, the comparison with `runs/signoff.csv` included; mutants fail, as an open item does at a release | signoff-11 |
| Core clock at SS 0.63 V 100 C, 5% OCV, 28 ps | 943 ps | worst setup slack +40.8 ps | signoff-11 |
| Hold, every corner and mode | 0 ps or better | +5.2 ps (FF) | signoff-11 |
| Clock slew at register clock pins, TT | 60 ps | 35.2 ps | signoff-11 |
| Port registers near the mean clock arrival | 47.15 ps | 16.4 ps (`clk`, SS) | signoff-11 |
| Slew at every pin | 320 ps | 276 ps (SS) | signoff-11 |
| Static IR drop | 2.5% | 1.97% | signoff-11 |
| DRC (the flow's KLayout deck) | no new rule broken | pass | signoff-11 |
| Routing and LVS | no open, short or marker | pass; the router left no marker | signoff-11 |
| Equivalence to the RTL | every register, output and macro input | pass: sign-off's rtl check, 7 of 7 items, and its equiv check against the synthesized netlist | signoff-11 |
| Source texels per clock per lane | 1.9 or more | 2.013 at one lane, in pass 0 of a 1024x4 RGBA8 texture, with every READY and memory VALID high and 2 clk cycles of read and write latency | signoff-11 bench |
| Write response to dependent read | 5 cycles or fewer | 3 cycles in every run | signoff-11 bench |
| Coverage, lines and branches | 90% | 99.2% and 98.8% | signoff-11 |
| Mutants, all and control | 26 of 30, 14 of 20 | 25 of 30, 18 of 20 | signoff-11 |
| Outline, a 4:1 die | 41,225 to 41,226 um2 | die 406.08 x 101.52 um (41,225 um2), core 401.76 x 97.2 um | signoff-11 |
| Starting utilization | 52% | 51.6% at the floorplan, 56.8% routed (sign-off's figure) | signoff-11 |
| Cells, planned about 105,000 synthesized | 1.5 times that at synthesis | 104,782 synthesized, 124,773 routed (without fill and taps), at one lane | signoff-11 |
| SLVT share | 35% or less | 1.4% | signoff-11 |
| Power at the workload | | 89.6 mW | signoff-11 |
| Scan shift through all 8 chains | every bit | pass: 14,771 flops, no wrong or unknown bit | signoff-11 |
| Four-state reset simulation | no control output unknown | pass | signoff-11 |
| Hand-off views read back, SS, TT and FF | outline, pin edges, arcs, both mode SDCs | pass, 0 misses | signoff-11 |
| Clock tree slew at every pin, each mode and corner | 60 ps | pass: 57.1 ps at SS, 56.4 ps at FF (leaf buffer inputs), registers 42.2 ps (SS) | signoff-11 |
| RC correlation, total capacitance M2 to M7 | within 5% | pass: within 2.2% (M7 +0.5% on 1,099 um, from the global route's own neighbour share) | signoff-11 |
| RC correlation, global-route slack | 95% of 500 endpoints within 25 ps | pass: 99.0% within 25 ps | signoff-11 |
| Stage margins cover the endpoint drift to sign-off | p99 within the margin | pass with the check of commit 390dd2a on the run's tables: setup 87.1, 38.4 and 17.8 ps against 130, 61 and 44 ps, hold 32.9, 6.9 and 11.0 ps against 53, 21 and 17 ps, the margins that built the run; the hold margins in force, 10 and 12 ps, have not been run to sign-off; in the run the check stopped on one gate copy untimed at placement | signoff-11 |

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
| `make ci` | the landing checks: sign-off of lock, design, bench, mutants and coverage, the flow through placement, the early sign-off of the placed design, the floorplan check, and the tests of the equivalence chain and stage drift checks |
| `make signoff` | the layout from RTL to GDS and the hand-off views, `signoff run signoff/mipgen.toml` with every check, then the project's own checks (`SIGNOFF_RECORD=1` writes `runs/signoff.csv`) |
| `make place`, `make grt`, `make final`, `make gds`, `make views` | the flow up to a stage, into `build/mipgen` |
| `make views-check` | reads the hand-off views into a one-instance top per corner as integration would, and checks the outline, the pin edges and the port timing on the block's budgets (`VIEWS_DIR` names other views; `make test-views-check` tests the check) |
| `make clock-slew` | the slew at every clock tree pin of the final layout in both modes at SS, TT and FF, on sign-off's extraction (`make test-clock-slew` tests the check) |
| `make rtl-chain` | stands in for sign-off's rtl check: passes when the run's equiv check passed in full and its synthesized netlist equals that of run signoff-09, whose final netlist passed rtl and equiv (`make test-rtl-chain` tests the check) |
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
  its analysis stops under a CPU limit of 26 s at patience 3 and 8, and
  again with signoff 1.6d in runs signoff-09, -10 and -11, so the pending row's
  reason starts with `tool:`.
- Sign-off's rtl check failed on run signoff-10's build and passed on run
  signoff-11's. Its pairing of the clock gate copies that clock SRAMs is a
  seeded random search: on run signoff-10's netlist it passed with
  `--seed 1` and failed with the default seed, with no structural
  difference from run signoff-09's that explains it. A later layout can
  fail it again at the default seed; `make rtl-chain` is kept as the
  stand-in for that case.
- Stage margins: the placement estimate carries the port-path share from
  commit 4959d0f, and the margins cover run signoff-11 (physical design
  guide, Stage margins). The check judges only the 500 worst endpoints at
  sign-off; a tree-stage gate copy is timed at placement as its original.
  In run signoff-11 the placement stage ended at -50.9 ps on one path, a
  scan input to its chain's first flop over an unbuffered 73 fF net. The
  scan input buffers were made after the stitch, too late for the resizer's
  list of drivers, so `repair_design` never buffered those nets. They are
  now made before the other ports are buffered, and each chain begins at its
  end nearer its scan input (physical design guide, Scan chains). Run
  place-05, placement from run signoff-11's grid database, then ends at
  +101.0 ps with no slew misses.
- The hold margins in force, 10 ps at the tree stage and 12 ps at global
  route, have not been run to sign-off. Run signoff-11 was built and judged
  at 21 and 17 ps, and run grt-01 stops at global route.
- Standard-cell area: 16,344.5 um2 in run signoff-11 against the goal of
  15,900 um2, since its hold repair added 13,187 buffers (physical design
  guide, Hold margins). Run grt-01 reached 15,556 um2 at global route.
- The routed repair's full reroute (taken when an incremental route stops
  with DRT-1231) left 245 spacing markers of the tree's non-default rule
  against the rails in run signoff-09, which no check judges; runs
  signoff-10 and -11 did not take that branch.
- M7's value follows the global route's neighbour share, with a scale
  fitted on one run (signoff-07) and judged on runs -08 (-2.5%), -09
  (-0.3%), -10 (-3.5%) and -11 (+0.5%).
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
