# Tenrec-MIPGEN

Tenrec-MIPGEN (`mipgen`) is the mipmap generation engine of a graphics
processor's copy path. Software writes a descriptor over AHB-Lite, and the
engine reads level N of a texture over a 256-bit AXI4 manager port, filters
it 2:1 in each direction in FP16, writes level N+1 and repeats down to 1x1.
It takes RGBA8 UNORM and sRGB, RGB10A2, R11G11B10F and RGBA16F, filters
even sizes with a box and odd sizes with three-tap polyphase weights, and
keeps levels of 32x32 and smaller on chip in a tail buffer. It is built in
ASAP7 at 1.06 GHz as one flat block with twelve SRAM macros.

![Placed layout](runs/place-03.png)

The block is **not signed off**. It has been taken through placement; clock
tree, routing, GDS and the whole sign-off run are the next stage of work.

## Targets and results

Figures come from placement run place-03 (flow and RTL of commit c574753,
reproduced exactly by a clean CI run) and from the bench on the RTL of that
commit. At placement the clocks are ideal.

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Core clock at SS 0.63 V 100 C, 5% OCV, 28 ps | 943 ps | worst setup slack -0.6 ps after placement | place-03 |
| Placed setup slack, stage target | -47 ps or better | -0.6 ps (TNS -0.6 ps) | place-03 |
| Fabric clock | 2.0 ns | met at placement | place-03 |
| Hold at FF | 0 ps or better | -20.4 ps with ideal clocks, not repaired yet | place-03 |
| Source texels per clock per lane | 1.9 or more | 2.013 at one lane | bench run `workload` |
| Write response to dependent read | 5 cycles or fewer | 3 cycles in every run | bench |
| Outline | 4:1 | core 406.08 x 101.52 um | place-03 |
| Starting utilization | 52% | 50.6% at the floorplan, 52.8% placed | place-03 |
| Cells, planned about 50,000 | ceiling 100,000 | 113,073 synthesized, 123,520 placed, at one lane | place-03 |
| SLVT share | 35% or less | 0.1% | place-03 |
| Clock tree, routing, IR drop, RC correlation, stage margins, DRC, LVS | | not run yet | |

## Using the repository

The sign-off command `signoff` (installed on the machine) is the project's
sign-off, and the repository needs it along with Yosys, OpenROAD, Verilator,
Icarus Verilog and KLayout, the ASAP7 platform in `$FLOW_HOME`, and Python 3.

| Command | What it does |
| --- | --- |
| `make ci` | the landing checks: sign-off of lock, design, bench and mutants, the flow through placement, the early sign-off of the placed design, and the floorplan check |
| `make place` | synthesis, floorplan, power grid and placement into `build/mipgen` |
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
- `runs/`: the table of runs and a record of each run that decided something

## Open items

- The block is placed, not routed: scan stitching, clock trees, timing
  repair after the tree, routing, GDS and the whole sign-off run are the
  next stage of the flow.
- The placed cell count (123,520) is above the locked ceiling of 100,000
  and about 2.5 times the planned 50,000. The filters alone are about
  60,000 cells at one lane (see `runs/synth_lanes.rst`).
- Mutants: 25 of 30 caught against a bar of 26, listed in `signoff/pending`
  with the survivors.
- The scan chains are not stitched, so the floorplan check holds that item
  open (`signoff/pending`).
- Hold with ideal clocks misses by 20 ps at FF; it is repaired after the
  clock tree.
