# Stage margins

Each stage of the flow judges its timing on its own estimate: placement with
ideal clocks, the tree stage on placement parasitics and the global-route
stage on global routes. Sign-off sees the extracted layout, so the slack
that a stage reports drifts by the time it reaches sign-off. A stage's
margin is the slack that it must keep above its target so that this drift
does not break sign-off. This check holds the margins against the drift
seen on the final run and on any earlier runs that you list.

The drift of a stage is its slack less sign-off's, in ps:

| Side | Stage figure | Sign-off figure |
| --- | --- | --- |
| setup | `wns_ps` of `build/mipgen/reports/STAGE_summary.txt` | the lower of `setup_slack_func_SS_ns` and `setup_slack_func_FF_ns` |
| hold | `hold_ps` of the same file | the lower of `hold_slack_func_SS_ns` and `hold_slack_func_FF_ns` |

The flow times the slow and the fast corner, so sign-off's typical corner is
left out. A positive drift means that the stage was optimistic. A margin
covers the drift when it is at least as large.

## Margins

The margins are in `scripts/stage_drift/margins.csv`, one row for each of
`place`, `cts` and `grt`. They are the margins to which the flow repairs at
each stage. After a run has been through sign-off, the drift tables of the
report give the smallest margin that covers every run listed, and a margin
that is too small fails the check until the flow repairs to a larger one. The `route` and `final` stages are shown but not
judged.

## Running it

After a full sign-off run, `make stage-drift` reads this run's summaries and
`build/signoff/mipgen/report.json` and writes
`build/mipgen/reports/stage_drift.rpt`. The check fails when a margin is
below the drift of this run or of an earlier run, when a margin is not set,
or when a summary or a sign-off figure is missing.

To keep a run for later tables, run `make stage-drift DRIFT_KEEP=folder`,
which copies the summaries and `report.json` into `folder`. A later run
lists its predecessors with `make stage-drift DRIFT_RUNS="folder1 folder2"`.
A run folder holds `reports/STAGE_summary.txt` and `report.json`.

## Testing

`make test-stage-drift` builds small runs from written figures and passes
only if the check passes on margins that cover the drift and fails on a
margin below it, on an unset margin, on an earlier run that drifted
further, on a missing stage summary, and on a missing sign-off report.
