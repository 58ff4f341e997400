# Tenrec-MIPGEN

Tenrec-MIPGEN (`mipgen`) is the mipmap generation engine of a graphics
processor's copy path. Software writes a descriptor over AHB-Lite, and the
engine reads level N of a texture over a 256-bit AXI4 manager port, filters
it 2:1 in each direction in FP16, writes level N+1 and repeats down to 1x1.
It takes RGBA8 UNORM and sRGB, RGB10A2, R11G11B10F and RGBA16F, filters
even sizes with a box and odd sizes with three-tap polyphase weights, and
keeps levels of 32x32 and smaller on chip in a tail buffer. It is built in
ASAP7 at 1.06 GHz as one flat block with twelve SRAM macros.

![Layout before fill, run signoff-12](runs/signoff-12.png)

This is **release 1.2** of the block and of its flow, which cuts the hold
buffering at its causes. The block is **not signed off**. Run signoff-12,
the release build, gave SIGNOFF OPEN: 26 checks passed, and only the
mutants stayed open (25 of 30 caught against a bar of 26), under a pending
row whose reason starts with `tool:`, because sign-off's set-aside analysis
of the two survivors that its rule covers stops under a CPU limit. The
release run on the same build (`signoff run --release`) gave SIGNOFF FAIL
with 27 checks passed, the comparison with `runs/signoff.csv` included,
since at a release an open item fails
(`runs/signoff-12/release_verdicts.txt`). Timing, hold, clock slew at the
register clock pins, port skew, slew and load, IR drop, DRC, LVS, routing,
coverage, the goals (standard-cell area among them), equivalence to the
RTL and to the synthesized netlist and gate-level simulation pass. The
project's own checks (floorplan, scan shift, four-state reset, clock tree
slew at every pin, RC correlation, stage margins, views read-back and the
power split) pass. The open items are below and in `signoff/pending`.

## Targets and results

Figures come from run signoff-12: `SIGNOFF_RECORD=1 make signoff` on a
clean clone with an empty build folder at commit fd8bd94 (22:07 on
2026-12-29 to 01:03, one pass; `runs/signoff-12.rst`). The RTL is that of
the freeze (commit 30d146a). The later commits change documents, run
records, `signoff/pending`, `DRIFT_RUNS` and the CI script, which no stage
of the run reads. The release run and the stage-drift check with the present
`DRIFT_RUNS` ran on the same build at commit c59648a. The last column
gives release 1.1 (run signoff-11, commit 56f870d).

| Target | Limit | Release 1.2, run signoff-12 | Release 1.1, run signoff-11 |
| --- | --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass, mutants open under a `tool:` row (`runs/signoff-12/signoff_verdicts.txt`) | SIGNOFF OPEN, 26 checks pass, mutants open |
| Release verdict (`--release`) | SIGNOFF PASS | SIGNOFF FAIL at c59648a: 27 checks pass, the comparison with `runs/signoff.csv` (19 of 19) included; mutants fail, as an open item does at a release | SIGNOFF FAIL at 390dd2a: 27 checks pass, mutants fail |
| Hold buffers inserted by the flow | 6,000 or fewer (release 1.2 target) | 2,469: 1,802 at the tree stage and 667 at global route | 13,187: 12,072 and 1,115 |
| Standard-cell area | 15,900 um2 or less (a goal in `signoff/mipgen.toml`) | 15,560.3 um2, goals check 5 of 5 | 16,344.5 um2 |
| Power at the workload, TT | 89.6 mW or less (release 1.2 target) | 88.94 mW, split by unit and group in the physical design guide (Power by unit and group) | 89.59 mW |
| Core clock at SS 0.63 V 100 C, 5% OCV, 28 ps | 943 ps | worst setup slack +44.5 ps | +40.8 ps |
| Hold, every corner and mode | 0 ps or better | +8.1 ps (FF) | +5.2 ps |
| Clock slew at register clock pins, TT | 60 ps | 34.2 ps | 35.2 ps |
| Port registers near the mean clock arrival | 47.15 ps | 14.7 ps (`clk`, SS) | 16.4 ps |
| Slew at every pin | 320 ps | 283 ps (SS) | 276 ps |
| Static IR drop | 2.5% | 1.97% | 1.97% |
| DRC (the flow's KLayout deck) | no new rule broken | pass | pass |
| Routing and LVS | no open, short or marker | pass; the router left no marker | pass |
| Equivalence to the RTL | every register, output and macro input | pass: sign-off's rtl check, 7 of 7 items, and its equiv check against the synthesized netlist | pass |
| Source texels per clock per lane | 1.9 or more | 2.013 at one lane, in pass 0 of a 1024x4 RGBA8 texture, with every READY and memory VALID high and 2 clk cycles of read and write latency | 2.013 |
| Write response to dependent read | 5 cycles or fewer | 3 cycles in every run | 3 cycles |
| Coverage, lines and branches | 90% | 99.2% and 98.8% | 99.2% and 98.8% |
| Mutants, all and control | 26 of 30, 14 of 20 | 25 of 30, 18 of 20 | 25 of 30, 18 of 20 |
| Outline, a 4:1 die | 41,225 to 41,226 um2 | die 406.08 x 101.52 um (41,225 um2), core 401.76 x 97.2 um | the same |
| Starting utilization | 52% | 51.6% at the floorplan, 54.8% routed (sign-off's figure) | 51.6% and 56.8% |
| Cells, planned about 105,000 synthesized | 1.5 times that at synthesis | 104,782 synthesized, 114,128 routed (without fill and taps), at one lane | 104,782 and 124,773 |
| SLVT share | 35% or less | 1.6% | 1.4% |
| Scan shift through all 8 chains | every bit | pass: 14,771 flops, no wrong or unknown bit | pass |
| Four-state reset simulation | no control output unknown | pass | pass |
| Hand-off views read back, SS, TT and FF | outline, pin edges, arcs, both mode SDCs | pass, 0 misses | pass |
| Clock tree slew at every pin, each mode and corner | 60 ps | pass: 54.0 ps at SS, 52.6 ps at FF (leaf buffer inputs), registers 40.5 ps (SS) | 57.1 ps at SS |
| RC correlation, total capacitance M2 to M7 | within 5% | pass: within 3.8% (M7 -3.8% on 1,054 um, from the global route's own neighbour share) | within 2.2% |
| RC correlation, global-route slack | 95% of 500 endpoints within 25 ps | pass: 100% within 25 ps | 99.0% |
| Stage margins cover the endpoint drift to sign-off | p99 within the margin | pass on the run's own tables at the margins in force: setup 78.9, 47.9 and 15.1 ps against 130, 61 and 44 ps, hold 29.7, 4.9 and 4.3 ps against 53, 10 and 12 ps | pass against 53, 21 and 17 ps of hold, with the check of commit 390dd2a |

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

The test command that CI runs is `make ci`. The function checks run beside the
flow through placement, and `.ci/run` took 1,146 s (19 min) with an empty HOME
on commit a3de2b6, within the 20-minute aim for the landing checks.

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
  again with signoff 1.6d in runs signoff-09 to -12 and on commit 30f3a17
  (`--only mutants`), so the pending row's
  reason starts with `tool:`.
- Sign-off's rtl check passed on runs signoff-11 and -12 and failed on run
  signoff-10's build. Its pairing of the clock gate copies that clock SRAMs
  is a seeded random search: on run signoff-10's netlist it passed with
  `--seed 1` and failed with the default seed, with no structural
  difference from run signoff-09's that explains it. A later layout can
  fail it again at the default seed; `make rtl-chain` is kept as the
  stand-in for that case.
- Stage margins: the check judges only the 500 worst endpoints at sign-off,
  and a tree-stage gate copy is timed at placement as its original. The
  hold margins of 10 and 12 ps carry no headroom beyond the largest p99
  drift of the four runs on the present clock structure (9.5 and 11.4 ps,
  run signoff-09), and the extra margins of the 24 tap links (12 and 5 ps)
  come from that run alone (physical design guide, Hold margins). Tap links
  are found by the names that `flow/clock_trunk.tcl` gives the taps.
- The scan reorder keeps each chain's flops, so leaves that two chains
  share stay split between them (802 links across leaves in run
  signoff-12), and it can't run again on a database that it has already
  reordered.
- The routed repair's full reroute (taken when an incremental route stops
  with DRT-1231) left 245 spacing markers of the tree's non-default rule
  against the rails in run signoff-09. Judged on that run's databases,
  every gap meets the LEF's 18 nm spacing, and the markers count only
  against the rule's 36 nm at pin-access shapes and library pins, where it
  does not apply (run signoff-09's record); their cause is not proved.
  Runs signoff-10 to -12 did not take that branch.
- M7's value follows the global route's neighbour share, with a scale
  fitted on one run (signoff-07) and judged on runs -08 (-2.5%), -09
  (-0.3%), -10 (-3.5%), -11 (+0.5%) and -12 (-3.8%).
- Power: the split by unit adds the stated macro power (28 mW) of the
  limits file, and 1,792 pins on the macros' read data nets take no
  activity from the workload (0.054 mW, 0.06%).
- Views: the Liberty models are in function mode only. They now carry
  `pg_pin` groups and port limits, and each view has a make rule of its
  own. Each view SDC counts the port budgets from one register clock pin
  chosen with three corners loaded, while sign-off chooses one at each
  corner.
- Frozen flow: the project's floorplan check holds this block's 12 macros
  and pin sides (flow guide, Known limits).
- Detailed routing peaks at 35 to 36 GB (35.5 GB in run signoff-12), so
  two routing runs can't share this machine.
- Duplicated structure remains in the RTL (level geometry in the sequencer
  and write-back, the stage pipe and credit queue at the end of both
  filters), and `filter_channel`'s enable port is tied to 1 everywhere.
