# Tenrec-MIPGEN

Tenrec-MIPGEN (`mipgen`) is the mipmap generation engine of a graphics
processor's copy path. Software writes a descriptor over AHB-Lite, and the
engine reads level N of a texture over a 256-bit AXI4 manager port, filters
it 2:1 in each direction in FP16, writes level N+1 and repeats down to 1x1.
It takes RGBA8 UNORM and sRGB, RGB10A2, R11G11B10F and RGBA16F, filters
even sizes with a box and odd sizes with three-tap polyphase weights, and
keeps levels of 32x32 and smaller on chip in a tail buffer. It is built in
ASAP7 at 1.06 GHz as one flat block with twelve SRAM macros.

![Placed layout](runs/place-04.png)

The block is **not signed off**. It has been taken through placement; clock
tree, routing, GDS and the whole sign-off run are the next stage of work.

## Targets and results

Figures come from placement run place-04 (RTL of commit 30d146a, flow of
commit 393fd1d) and from the bench on the same RTL. At placement the clocks
are ideal.

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Core clock at SS 0.63 V 100 C, 5% OCV, 28 ps | 943 ps | worst setup slack -15.9 ps after placement (TNS -99.2 ps) | place-04 |
| Placed setup slack, stage target | -47 ps or better | -15.9 ps | place-04 |
| Fabric clock | 2.0 ns | met at placement | place-04 |
| Hold at FF | 0 ps or better | -20.8 ps with ideal clocks, not repaired yet | place-04 |
| Source texels per clock per lane | 1.9 or more | 2.013 at one lane | bench run `workload` |
| Write response to dependent read | 5 cycles or fewer | 3 cycles in every run | bench |
| Outline | 4:1 | core 397.44 x 99.36 um | place-04 |
| Starting utilization | 52% | 51.0% at the floorplan, 52.4% placed | place-04 |
| Cells, planned about 50,000 | ceiling 100,000 | 104,793 synthesized, 109,020 placed, at one lane | place-04 |
| SLVT share | 35% or less | 0.0% | place-04 |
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
  next stage of the flow. That stage starts from `build/mipgen/4_place.odb`,
  which `make place` rebuilds in about 12 minutes.
- The placed cell count (109,020) is above the ceiling of 100,000 that
  the limits name and about twice the planned 50,000. The filters alone are
  about 60,000 cells at one lane (see `runs/synth_lanes.rst`).
- Mutants: 25 of 30 caught against a bar of 26, listed in `signoff/pending`
  with the survivors.
- The scan chains are not stitched, so the floorplan check holds that item
  open (`signoff/pending`).
- Hold with ideal clocks misses by 21 ps at FF, into the tail buffer
  macros; it is repaired after the clock tree.
- The 30 failing setup endpoints of place-04 are all in the horizontal
  filter's weight generator, to be closed by repair after the clock tree.
