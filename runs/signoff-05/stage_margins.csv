# The hold margins that run signoff-05's stages repaired to: the hold column of scripts/stage_drift/margins.csv at the run's commit 85354f4 (git show 85354f4:scripts/stage_drift/margins.csv), and the SRAM inputs' extra at global route from flow/grt.tcl at that commit; no stage gave tap links extra margin
stage,hold_margin_ps,tap_link_hold_extra_ps,macro_hold_extra_ps
cts,15,0,0
grt,10,0,10
