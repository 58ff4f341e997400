# The hold margins that run signoff-09's stages repaired to: the hold column of scripts/stage_drift/margins.csv at the run's commit 68f300f (git show 68f300f:scripts/stage_drift/margins.csv)
stage,hold_margin_ps
cts,18
grt,14
