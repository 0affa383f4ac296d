include = "signoff/jessore_pdet.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/jessore_pdet/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/jessore_pdet/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/jessore_pdet/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/jessore_pdet.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/jessore_pdet.sdc"]
vars = { MODE = "shift" }
