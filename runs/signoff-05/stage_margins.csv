# The hold margins that run signoff-05's stages repaired to: the hold column of scripts/stage_drift/margins.csv at the run's commit 85354f4 (git show 85354f4:scripts/stage_drift/margins.csv)
stage,hold_margin_ps
cts,15
grt,10
