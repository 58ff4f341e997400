# The hold margins that run signoff-11's stages repaired to: the hold column of scripts/stage_drift/margins.csv at the run's commit 56f870d (git show 56f870d:scripts/stage_drift/margins.csv)
stage,hold_margin_ps
cts,21
grt,17
