include = "signoff/rhc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/rhc/base/1_synth.v"
odb = "build/flow/results/ihp-sg13g2/rhc/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/rhc/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/rhc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rhc_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
