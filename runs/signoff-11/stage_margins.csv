# The hold margins that run signoff-11's stages repaired to: the hold column of scripts/stage_drift/margins.csv at the run's commit 56f870d (git show 56f870d:scripts/stage_drift/margins.csv), and the SRAM inputs' extra at global route from flow/grt.tcl at that commit; no stage gave tap links extra margin
stage,hold_margin_ps,tap_link_hold_extra_ps,macro_hold_extra_ps
cts,21,0,0
grt,17,0,10
