# Written by scripts/stage_drift/stage_drift.py --keep: the hold margins that run signoff-12's stages repaired to
stage,hold_margin_ps,tap_link_hold_extra_ps,macro_hold_extra_ps
cts,10,12,0
grt,12,5,10
