# The hold margins that run retimed-10's stages repaired to: the hold column of scripts/stage_drift/margins.csv at the run's commit 69e3e44 (git show 69e3e44:scripts/stage_drift/margins.csv), and the SRAM inputs' extra at global route from flow/grt.tcl at that commit; no stage gave tap links extra margin
stage,hold_margin_ps,tap_link_hold_extra_ps,macro_hold_extra_ps
cts,21,0,0
grt,17,0,10
