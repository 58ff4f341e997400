# The hold margins that run signoff-08's stages repaired to: the hold column of scripts/stage_drift/margins.csv at the run's commit 0223ba5 (git show 0223ba5:scripts/stage_drift/margins.csv)
stage,hold_margin_ps
cts,18
grt,14
