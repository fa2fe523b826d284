[[mode]]
name = "func"
sdc = ["flow/lmh_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/lmh_fast_shift.sdc"]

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

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_reg", "u_core_cdc.acknowledge_reg"]
reason = "four-phase request and acknowledge levels, each through two registers of the receiving clock"

[[crossing]]
scheme = "reset"
from = ["u_reset_core.gen_sync.held_stage_reg"]
reason = "the core reset state, which the APB side takes through two registers to end transfers while the core is in reset"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_core.first_stage_reg"]
modes = ["func"]
reason = "the core reset port, asserted at any time, synchronized on assertion and release"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset_apb.first_stage_reg", "u_reset_apb.second_stage_reg"]
modes = ["func"]
reason = "the APB reset port, asserted asynchronously and released through two registers"

[[crossing]]
scheme = "qualified"
from = ["u_apb.address[*]_reg", "u_apb.wdata[*]_reg", "u_apb.write_reg"]
reason = "held by the APB side while its request is high, and read by the core only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_core_cdc.rdata[*]_reg", "u_core_cdc.error_reg"]
to = ["u_apb.apb_rdata[*]_reg", "u_apb.apb_slverr_reg"]
reason = "held by the core while its acknowledge is high, and taken by the APB side only after the synchronized acknowledge rises"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "APB addresses are word addresses; the byte offset is ignored"

[[allow]]
what = "unread_input"
names = ["ev_data[34]", "ev_data[35]", "ev_data[36]", "ev_data[37]", "ev_data[38]", "ev_data[39]", "ev_data[40]", "ev_data[41]", "ev_data[42]", "ev_data[43]", "ev_data[44]", "ev_data[45]", "ev_data[46]", "ev_data[47]"]
reason = "the sorter's time-of-flight field, which the non-TOF preview does not read"
