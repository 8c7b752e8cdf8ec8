# The kit's extra DRC rules, run once on the signed-off layout outside CI with
# --only drc, since they take over an hour on this die. Routine runs of
# signoff/ebla_dds.toml leave them out, as a release run does above 10,000
# cells.
include = ["signoff/ebla_dds.limits.toml", "signoff/ebla_dds.power.toml"]
name = "ebla_dds_extra"
design = "design.json"

[files]
synth = "build/ebla_dds/1_synth.v"
odb = "build/ebla_dds/9_final.odb"
gds = "build/ebla_dds/9_final.gds"

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/ebla_dds.sdc"]
