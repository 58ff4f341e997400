# RC correlation

The flow times the block on wire RC that it estimates from the platform's
values in `build/tech/rc.tcl`, with M2 to M7 set again by
`scripts/rc_correlation/layer_rc.tcl`, first on placement and then on global
routes. Once the global route stands, the global-route stage sets M7 again
from the neighbour share of its own route (see Neighbour share of M7) and
writes the result to `build/mipgen/6_grt_layer_rc.tcl`.
This check holds those estimates against sign-off's own extraction of the
final layout. It reads what a full sign-off run leaves in
`build/signoff/mipgen` and judges two figures.

| Figure | Limit |
| --- | --- |
| Total wire capacitance of the signal and clock nets on each of M2 to M7 | estimate within 5% of extraction |
| Setup slack of the 500 worst endpoints of sign-off's timing (mode `func`, corner SS) | 95% of them within 25 ps |

## Running it

Run `make signoff` (or at least the full `signoff run signoff/mipgen.toml`)
first, then `make rc-correlation`. It judges the layer RC of
`build/mipgen/6_grt_layer_rc.tcl`, and `RC_LAYER_RC` names another file.
The target ends with `rc_correlation: PASS` or `rc_correlation: FAIL` and
fails with the check. A missing sign-off file
or a session that crashes is a failure too. The report is
`build/mipgen/reports/rc_correlation.rpt`, and the sessions' tables and logs
are in `build/mipgen/rc_correlation`. The three sessions run side by side on 4
threads between them.

The check takes these files from the sign-off run.

| File | Use |
| --- | --- |
| `layout/final.odb` | the layout that sign-off extracted, with its net names |
| `parasitics/SS.spef` | sign-off's extraction (TT and FF hold the same, since ASAP7 has one rule set) |
| `parasitics/SS.tcl` | the rules file and cut resistances of that extraction |
| `timing/func/SS/sta.tsv` | sign-off's slack at every endpoint |
| `timing/func/SS/sta.tcl` | the Liberty files that sign-off timed with |

## Capacitance by layer

The estimate of a layer is its routed length times the flow's capacitance
per micron for that layer, which is how OpenROAD estimates a routed net.
The length is the centre-line length of the drawn segments, the measure of
sign-off's routing figures, so via landing pads count as no length.

Sign-off's SPEF cannot be split by layer, because the extractor merges
segments up to 50 ohm and a merged segment spans vias and layers. Booked by
the shape that names each merged segment, a fifth of the capacitance of a
routed test window fell on vias and M2 came out 37% low. The check
therefore extracts the same layout again with the same rules and cut
resistances, but with merging off (`-max_res 0 -no_merge_via_res`). Each
segment is then exactly one wire shape, and its capacitance (ground plus
coupling, the coupling counted on both nets as in the SPEF totals) is booked
to that shape's layer. Merging changes how wires are cut, not what they
hold, so apart from the wire loops below the split must give every net
sign-off's total. The check fails
unless the summed capacitance is within 0.1% of sign-off's and no net is off
by more than both 5% and 0.05 fF. On routed windows of the placed design
(up to 8,000 cells, with wires on M2 to M7), the totals agreed within
0.005%, the lengths matched those of the DEF, and every segment's end point
lay on the shape that its capacitance was booked to.

An extraction drops the segment that would close a wire loop, for example a
pin that the router reaches on two paths. With merging, that segment can
hold whole wires, so sign-off loses their capacitance, while the split loses
only a via or a shorter wire. In run signoff-07 this left net `_16598_`
1.0922 fF in the split against 1.0309 fF in sign-off, the 0.061 fF of one
M3 wire. The extraction session therefore first extracts the layout as
sign-off does, matches each of sign-off's segments to the split segments
whose resistance adds up to it, and leaves out the split segments that no
segment of sign-off covers. Its log gives what was left out by layer (in
run signoff-07, 40 wire segments and 1.00 fF in 34 nets, 35 of the segments
on M3), and a segment of sign-off without a match fails the check.
Sign-off also loses the coupling of the neighbouring nets to those wires,
since a coupling capacitance is held on both nets. The split takes each such
coupling off the neighbour's segment as well. In run signoff-08 the
neighbour's side had left two nets over the net limit, each on the M3 track
next to a short M3 wire that sign-off dropped.

| Net | Dropped wire beside it | Coupling | Split before | Split now | Sign-off |
| --- | --- | --- | --- | --- | --- |
| `u_vfilter.g_lane[0].g_channel[3].u_filter_channel.coarse[31]` | `net16142`, M3 at x 49.653, y 92.29 to 92.84 um | 0.0512 fF | 0.7588 fF | 0.7076 fF | 0.6978 fF |
| `tail_write_data[213]` | `net16430`, M3 at x 249.993, y 51.88 to 52.34 um | 0.0435 fF | 0.5870 fF | 0.5435 fF | 0.5359 fF |

The rest of each difference (0.010 and 0.008 fF) was not traced. In run
signoff-08 the correction took 0.411 fF off 49 nets and the split total came
to 105,398.2 fF against sign-off's 105,397.9 fF. In run signoff-07 it took
0.514 fF off 71 nets. A few nets still stay slightly high, in run signoff-07
92 nets by 0.01% or more and by at most 0.020 fF, and in run signoff-08 69
nets by at most 0.018 fF. The log names the ten nets with the most coupling
taken off. The session takes about 150 s and 3.8 GB.

The report also gives the global router's length on each layer in the slack
estimate below, so that you can tell a length error from an RC error. It
ends with the extracted resistance and capacitance per micron of each
layer, which `make rc-correlation` writes to
`build/mipgen/rc_correlation/layer_rc.tcl` (`RC_CORRECTED` names another
file, which must lie in `build/`). The check refuses to write anywhere else,
so a run never changes the committed `scripts/rc_correlation/layer_rc.tcl`.
That file holds only `set_layer_rc` lines, and every stage of the flow
sources it after `rc.tcl`. `--layer-rc` names another file to judge in its
place.

## Fitting the layer RC

The committed values come from `fit_layer_rc.py`, fitted on the extraction
of several signed-off runs, and are adopted in a commit of their own. The
script extracts each run's final layout in the same split way as the check,
requires the split to reproduce that run's SPEF, and then gives each layer
the following values.

| Value | Rule |
| --- | --- |
| Resistance per um | extracted resistance over routed length, pooled over the fitted runs |
| Capacitance per um | the centre of the fitted runs' range, 2ab/(a+b) for the lowest a and highest b, which makes the largest relative error over those runs smallest |

A layer's capacitance per micron depends on how much of its wire runs beside
another net's wire on the next track. The script therefore also fits, per
layer, C = c0 L + c1 P + c2 N over every wire segment (L its length, P the
length that has a neighbour on the next track, summed over both sides, and N
the segment count, which takes the via landings). The model predicts a run
from its own neighbour share, so that a miss of the fitted value can be told
apart from a change of layout.

```
python3 scripts/rc_correlation/fit_layer_rc.py \
  --run signoff-04=RUN4/build/signoff/mipgen --run signoff-05=RUN5/build/signoff/mipgen \
  --run signoff-06=RUN6/build/signoff/mipgen \
  --fit signoff-04,signoff-05 --test signoff-06
```

The report is `build/mipgen/layer_rc_fit/fit_layer_rc.rpt`, and it judges
every held-out run with the check's 5% limit, failing if one misses.
`--write FILE` writes the fitted `set_layer_rc` lines with a header that
names the runs. A run whose split misses sign-off's total or leaves a net
unmatched cannot be fitted on. `--allow-nets-off N` accepts up to N nets
beyond the check's net limit (5% and 0.05 fF), which the log then names.

## Neighbour share of M7

M7 carries only about 1,000 um, 40% of it SRAM read data, and its
capacitance per micron follows the share of its length that has another
net's wire on the next track (P over L above). That share moved from 37% to
54% over runs signoff-04 to -08, which no single value holds within 5%. The
global-route stage therefore predicts the share from its own guides.
`grt_layer_rc.tcl` measures the part of the M7 guide length that lies in a
gcell column with another net's M7 guide, scales it to a neighbour share and
writes the M7 capacitance per micron as

C = open + paired × share

The other layers keep the committed values. The coefficients are in
`share_rc.tcl`, which `fit_share.py` writes from the per-run figures in
`share_runs.tsv`. The layouts of runs signoff-04 to -06 are gone, so their
rows are the figures of their run records, and the guide share is known only
for runs signoff-07 and -08.

```
python3 scripts/rc_correlation/fit_share.py --fit signoff-04,signoff-05,signoff-06,signoff-07 \
  --scale-fit signoff-07 --test signoff-08 --write scripts/rc_correlation/share_rc.tcl
```

The script fits the line on the runs of `--fit`, the scale on those of
`--scale-fit`, and judges the runs of `--test` with the check's 5% limit,
failing if one misses. Its report is
`build/mipgen/layer_rc_fit/fit_share.rpt`. On the values committed, fitted
as in the command above:

| Run | Neighbour share | Guide share | Predicted share | Extracted fF/um | Flow fF/um | Error |
| --- | --- | --- | --- | --- | --- | --- |
| signoff-07 (fitted) | 48.0% | 59.3% | 48.0% | 0.1638 | 0.1635 | -0.2% |
| signoff-08 (held out) | 53.9% | 65.9% | 53.4% | 0.1720 | 0.1677 | -2.5% |

With these values the check passed on both runs' layouts, M7 reading -0.2%
and -2.5% (the committed value read -2.1% and -6.7%).

To run the prediction on a saved global-route database:

```
RC_GRT_DB=build/mipgen/6_grt.odb RC_LAYER_RC=scripts/rc_correlation/layer_rc.tcl \
  RC_GRT_OUT=build/mipgen/6_grt_layer_rc.tcl openroad -no_init -exit scripts/rc_correlation/grt_layer_rc.tcl
```

## Slack

The estimate is the final netlist, routed again by the global router with
the global-route stage's layer adjustment (read from `flow/grt.tcl`) and
layer RC, and timed with `estimate_parasitics -global_routing`. The detailed
routes are dropped in that session, because the global router leaves pins
unreached on a net that already holds wires. The extracted figure is sign-off's own slack
from `sta.tsv`.

Both sessions read the Liberty files that sign-off used and the function
mode as sign-off reads it, with `::clock_tree_built` set, propagated
clocks, on-chip variation and recovery and gating checks. A second session
times sign-off's SPEF in the same way. It must give sign-off's slack within
1 ps on every one of the 500 endpoints, or the comparison is not trusted and
the check fails. Endpoints are the worst setup check of each pin on the max
side (setup, recovery, gating and output checks), as in sign-off's setup
figure.

## Testing

`make test-rc-correlation` reuses the tables of the last `make rc-correlation`
(or runs the check once for them) and runs the check on changed copies of
them. In every copy the split's net totals and the own session's slacks are
replaced by sign-off's own, because a run's split or session may miss
sign-off on a few nets and the cases must end in the same way on any run. It
passes only if every case below ends as expected.

| Case | Expected |
| --- | --- |
| layer RC taken from the extraction itself, and M3 4% high | pass |
| M3 capacitance 10% high, M5 10% low | fail on that layer |
| split extraction 2% low on every net | fail, split does not reproduce sign-off |
| one net 6% and at least 0.06 fF high | fail, one net off |
| estimate equal to extraction, 4% of the endpoints 30 ps off | pass |
| 6% of the endpoints 30 ps off | fail |
| own session 2 ps from sign-off | fail |
| corrected values aimed at the committed `layer_rc.tcl` | fail, refused, file unchanged |
| no sign-off run | fail, cannot run |

On the tables of runs signoff-07 and -08 every one of the 12 cases ends as
expected, also on run signoff-08's earlier tables, which carry the two nets
over the net limit.
