include = "signoff/wcc_engine.limits.toml"
design = "designs/wcc_engine.json"
patience = 4

[files]
synth = "build/wcc_engine/synth.v"
odb = "build/wcc_engine/final.odb"
gds = "build/wcc_engine/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/wcc_engine/constraints.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/wcc_engine/constraints.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after synthesis"
