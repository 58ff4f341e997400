# The hold margins that run signoff-07's stages repaired to: the hold column of scripts/stage_drift/margins.csv at the run's commit 661cf7b (git show 661cf7b:scripts/stage_drift/margins.csv)
stage,hold_margin_ps
cts,18
grt,14
