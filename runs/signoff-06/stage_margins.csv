# The hold margins that run signoff-06's stages repaired to: the hold column of scripts/stage_drift/margins.csv at the run's commit d5ebf7f (git show d5ebf7f:scripts/stage_drift/margins.csv)
stage,hold_margin_ps
cts,15
grt,10
