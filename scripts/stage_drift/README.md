# Stage margins

Each stage of the flow judges its timing on its own estimate: placement with
ideal clocks, the tree stage on placement parasitics and the global-route
stage on global routes. Sign-off sees the extracted layout, so the slack of
an endpoint moves between a stage and sign-off. A stage's margin is the
slack that it must keep so that this drift does not break sign-off. This
check measures the drift endpoint by endpoint and holds the margins in
`margins.csv` against it.

## Drift of an endpoint

The check takes the 500 worst setup endpoints and the 500 worst hold
endpoints of sign-off's timing in mode `func`. An endpoint's sign-off slack
is its worst over SS and FF, and its stage slack is its worst over the
flow's slow and fast corners. The drift is the stage slack less the
sign-off slack, in ps, so a positive drift means that the stage was
optimistic.

Each stage database is timed again in a session of its own
(`endpoint_slack.tcl`), the way the stage times itself.

| Stage | Database | Constraints | Parasitics |
| --- | --- | --- | --- |
| place | `4_place.odb` | `func`, ideal clocks | `estimate_parasitics -placement` |
| cts | `5_cts.odb` | `func`, tree built, propagated clocks | `estimate_parasitics -placement` |
| grt | `6_grt.odb` | `func`, tree built, propagated clocks | `estimate_parasitics -global_routing` on the routes kept in the database |

The session opens the database with the stage's own `flow/open.tcl`, so it
reads the same Liberty files, corners, wire RC and per-layer RC as the
stage. It writes the worst check of every endpoint at each corner. The
stage read its constraints on the netlist before its repair and the
session reads them on the repaired one, so port budgets can move a little.
The check therefore compares the session's worst setup and hold slack with
the stage's summary and fails when they differ by more than 1 ps. On runs
signoff-04 to -06 they differed by at most 0.7 ps (the tree stage of run
signoff-04).

A stage's drift figure is a percentile over its 500 endpoints, taken by
nearest rank: the smallest drift that at least that share of the
endpoints have at or below it.

The tree stage copies each clock gate into the columns of the clock trunk
(`flow/clock_trunk.tcl`, named `GATE_columnN`), so a judged pin of such a
copy has no endpoint at placement. Its enable is the original gate's net,
so the check takes the original gate's pin at that stage and lists the pair
in the report. A judged endpoint that is missing at a stage for any other
reason, a copy without its original among them, fails the check.

Hold drift at the tree and global-route stages counts only the endpoints
that the stage left at or above the hold margin that its own repair worked
to in that run. An endpoint that the repair left short (in runs signoff-10
and -11 the tree stage's repair stopped with RSZ-0064 and left scan links
into `u_hfilter.u_credit_queue` at -1 to +2 ps) shows no drift, or a
negative one, and would pull the percentile down. The report gives the count
left out in the `short` column. Each kept run holds the margins that its
stages repaired to in `stage_margins.csv`, and the run being judged takes
them from `--built-with`, by default the margin table itself.

The repairs give two kinds of endpoint more hold margin than the rest: the
scan links whose flops hang under two trunk taps (tap links) and the SRAM
inputs, by the last two columns of the margin table. Such an endpoint is
judged by its drift less the extra that the table in force gives it, and is
left out as short below its own run's margin plus that run's extra. The
tree stage lists the instances of both kinds in
`build/mipgen/reports/hold_classes.tsv`, one `instance<TAB>class` line
each, and a kept run holds its own list. For runs kept before the stages
wrote the list, `scripts/stage_drift/hold_classes.tcl` writes it from the
run's `5_cts.odb`:

    CLASS_DB=path/to/5_cts.odb CLASS_OUT=runs/NAME/hold_classes.tsv openroad -no_init -exit scripts/stage_drift/hold_classes.tcl

## Margins and the rule

Each margin covers the 99th percentile of endpoint drift. The margin is the
largest 99th percentile of the runs listed, rounded up to a whole ps, and
never below the margin that the flow repaired to in those runs, because a
smaller margin changes the slack that the drift was measured on.

The 99th percentile is used rather than the worst endpoint for three
reasons. The worst endpoint is a single path (at placement in runs
signoff-05 and -06 the gating check of `u_hfilter.u_clock_gate.u_icg`, timed
against an ideal clock), and the worst placement drift was 92.7, 260.0 and
251.1 ps in the three runs. A margin applies to every endpoint of the stage,
so a margin set by one path costs repair over the whole block. And the
routed repair stage repairs setup and hold again on its own extraction,
which matches sign-off's, so an endpoint beyond the percentile that misses
there is repaired before sign-off. The check lists those endpoints by name
so that you can see them.

Drift of the 500 worst endpoints, in ps, from runs signoff-04 to -07, with
the margins that follow from the rule. Runs signoff-04 to -06 set the
margins of run signoff-07; run signoff-07, with the clock entry buffers and
the gates and leaves of the present tree, drifted beyond them on setup, and
its figures set the present margins:

| Stage | Side | p99 signoff-04 | p99 signoff-05 | p99 signoff-06 | p99 signoff-07 | Margin of run signoff-07 | Margin |
| --- | --- | --- | --- | --- | --- | --- | --- |
| place | setup | 74.4 | 86.1 | 76.2 | 109.7 | 87 | 110 |
| place | hold | 48.3 | 52.5 | 45.5 | 35.3 | 53 | 53 |
| cts | setup | 14.8 | 22.3 | 18.1 | 52.7 | 23 | 53 |
| cts | hold | 15.3 | 17.7 | 14.2 | 12.3 | 18 | 18 |
| grt | setup | 1.1 | 2.4 | -1.4 | 39.9 | 5 | 40 |
| grt | hold | 11.8 | 13.7 | 13.0 | 10.6 | 14 | 14 |

In run signoff-07 the endpoints beyond the old setup margins are the
write-back registers behind `m_axi_wready` (`u_write_back.m_axi_wdata`,
`w_hold_data`, `tag_room_reg`, `write_idle_reg`), whose input budget counts
from the port reference register. They kept 50 to 80 ps of slack at global
route and 12 to 37 ps at sign-off. Why the estimates of the tree and
global-route stages move further from the extraction on these paths with
that run's tree was not analysed.

Placement repairs no hold, because its clocks are ideal. Its hold margin
is held against the estimate only, and the tree stage's hold repair is the
one that acts on it.

Percentiles of run signoff-06, the last of the three, in ps:

| Stage | Side | p50 | p90 | p95 | p99 | Worst |
| --- | --- | --- | --- | --- | --- | --- |
| place | setup | 34.1 | 66.7 | 69.4 | 76.2 | 251.1 |
| place | hold | 13.1 | 32.1 | 37.1 | 45.5 | 52.5 |
| cts | setup | -5.2 | 6.4 | 8.5 | 18.1 | 35.0 |
| cts | hold | 4.9 | 9.0 | 11.1 | 14.2 | 18.8 |
| grt | setup | -17.0 | -8.4 | -5.9 | -1.4 | 0.9 |
| grt | hold | 3.2 | 7.5 | 9.2 | 13.0 | 14.9 |

In that run the judged setup endpoints had 16.3 to 45.7 ps of sign-off
slack and the hold endpoints 3.3 to 13.5 ps. Beyond the new margins lie
three setup endpoints at placement (the clock gate enable above and
`u_axi_read.ar_ready_reg` and `read_idle_reg` from `m_axi_rvalid`, 95.8
and 89.6 ps), three at the tree stage (`u_fetch.g_unpack[1]` texel
unpacking from `u_hfilter.u_skid_buffer.in_ready_reg`, up to 35.0 ps), one
hold endpoint at the tree stage (`u_line_buffer.u_slot2_odd.u_macro/wd_in[29]`,
18.8 ps) and two at global route (scan inputs of
`u_hfilter.u_credit_queue`, 14.9 and 14.4 ps).

The flow's margins were still the old ones in these three runs. Until the
flow repairs to the new margins, the drift of a new run is measured on a
flow that does not keep them.

## Running it

After a full sign-off run, `make stage-drift` times the three stage
databases of `build/mipgen` in three one-thread sessions side by side (1 to
2.5 minutes and up to 2.6 GB each on runs signoff-04 to -06), reads sign-
off's endpoint tables in `build/signoff/mipgen/timing/func/SS` and `FF` and
writes `build/mipgen/reports/stage_drift.rpt`. The stage tables and session
logs are in `build/mipgen/stage_drift`. The check fails when the judged
percentile of this run or of an earlier run lies above its margin, when a
margin or its percentile is not set, when a session fails or runs over an
hour, when a table, summary or sign-off figure is missing or holds a line
that cannot be read, when a judged endpoint is not timed at a stage, and
when a session's worst slack is not the stage's.

The earlier runs are listed in `DRIFT_RUNS`. Each is a folder with a
`stage_endpoints.tsv`, which holds the judged endpoints' slack at sign-off
and at each stage, and a `stage_margins.csv` with the hold margins that the
run's stages repaired to. To keep a run, run
`make stage-drift DRIFT_KEEP=runs/NAME`. The tables in
`runs/signoff-04` to `-07` were written by `stage_drift.py --keep` from
each run's stage databases and sign-off timing, with the sessions run from
that run's own checkout. The `stage_margins.csv` of runs signoff-04 to -11
were written afterwards from the margin table at each run's commit, as the
comment in each file says.

## Testing

`make test-stage-drift` builds small runs from written figures and passes
only if the check passes on margins that cover the drift and reads the
percentiles right, leaves out the hold endpoints that a repair left short
and judges a tap link less its extra, and fails on a margin below the drift of this run or of
an earlier run, on an unset margin or percentile, on a missing stage table,
an earlier run's missing repair margins or classes, a margin table without
the extras' columns, a class line that cannot be read,
sign-off table, sign-off report, stage database or earlier run, on a line
that cannot be read, on an endpoint that a stage did not time, on a session
whose worst slack is not the stage's, and on a session that fails or cannot
be started. A stand-in for `openroad` tests the session step.
