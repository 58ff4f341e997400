# The hold margins that run signoff-08's stages repaired to: the hold column of scripts/stage_drift/margins.csv at the run's commit 0223ba5 (git show 0223ba5:scripts/stage_drift/margins.csv), and the SRAM inputs' extra at global route from flow/grt.tcl at that commit; no stage gave tap links extra margin
stage,hold_margin_ps,tap_link_hold_extra_ps,macro_hold_extra_ps
cts,18,0,0
grt,14,0,10
