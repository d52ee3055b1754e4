# The kit's extra DRC rules on the hand-off layout, which the release run leaves out over 10,000 cells:
# signoff run signoff/karpathos_corr_extra_drc.toml --only drc --out build/signoff/extra_drc
include = "signoff/karpathos_corr.limits.toml"
design = "design.json"
name = "karpathos_corr_extra_drc"
# With patience 2 two parts of the extra rules outran their time-out on this core
patience = 8

[files]
synth = "build/flow/results/ihp-sg13g2/karpathos_corr/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/karpathos_corr/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/karpathos_corr/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[decks]
extra_rules = true
