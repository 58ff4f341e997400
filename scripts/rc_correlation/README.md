# RC correlation

The flow times the block on wire RC that it estimates from the platform's
values in `build/tech/rc.tcl`, with M2 to M7 set again by
`scripts/rc_correlation/layer_rc.tcl`, first on placement and then on global
routes.
This check holds those estimates against sign-off's own extraction of the
final layout. It reads what a full sign-off run leaves in
`build/signoff/mipgen` and judges two figures.

| Figure | Limit |
| --- | --- |
| Total wire capacitance of the signal and clock nets on each of M2 to M7 | estimate within 5% of extraction |
| Setup slack of the 500 worst endpoints of sign-off's timing (mode `func`, corner SS) | 95% of them within 25 ps |

## Running it

Run `make signoff` (or at least the full `signoff run signoff/mipgen.toml`)
first, then `make rc-correlation`. The target ends with `rc_correlation: PASS`
or `rc_correlation: FAIL` and fails with the check. A missing sign-off file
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
Sign-off also loses the coupling of neighbouring nets to those wires, which
the split keeps (net `_53023_` in run signoff-07 is 0.010 fF high for its
coupling to one of them). A few nets therefore stay slightly high, in run
signoff-07 94 nets by 0.01% or more and by at most 0.049 fF. The session
takes about 150 s and 3.8 GB.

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

## Slack

The estimate is the final netlist, routed again by the global router with
the global-route stage's layer adjustment (read from `flow/grt.tcl`) and
timed with `estimate_parasitics -global_routing`. The detailed routes are
dropped in that session, because the global router leaves pins unreached on
a net that already holds wires. The extracted figure is sign-off's own slack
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
them. It passes only if every case below ends as expected.

| Case | Expected |
| --- | --- |
| layer RC taken from the extraction itself, and M3 4% high | pass |
| M3 capacitance 10% high, M5 10% low | fail on that layer |
| split extraction 2% low on every net | fail, split does not reproduce sign-off |
| estimate equal to extraction, 4% of the endpoints 30 ps off | pass |
| 6% of the endpoints 30 ps off | fail |
| own session 2 ps from sign-off | fail |
| corrected values aimed at the committed `layer_rc.tcl` | fail, refused, file unchanged |
| no sign-off run | fail, cannot run |
