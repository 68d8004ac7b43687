include = "signoff/ah_transform.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/ah_transform/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/ah_transform/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/ah_transform/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
