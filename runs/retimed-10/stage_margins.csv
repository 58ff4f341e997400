# The hold margins that run retimed-10's stages repaired to: the hold column of scripts/stage_drift/margins.csv at the run's commit 69e3e44 (git show 69e3e44:scripts/stage_drift/margins.csv)
stage,hold_margin_ps
cts,21
grt,17
