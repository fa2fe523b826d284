include = "signoff/lmh.limits.toml"
name = "lmh-$variant"
design = "design.json"

[vars]
variant = "base"

[files]
synth = "build/lmh/1_synth.v"
odb = "build/lmh/6_final.odb"
gds = "build/lmh/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/lmh_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/lmh_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*", "scan_en"]
stage = "layout"
reason = "scan chains are replaced and stitched by the flow after synthesis"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
