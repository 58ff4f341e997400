# The hold margins that run signoff-04's stages repaired to: the hold column of scripts/stage_drift/margins.csv at the run's commit e800858 (git show e800858:scripts/stage_drift/margins.csv)
stage,hold_margin_ps
cts,15
grt,10
