# the gate-level runs and the decks of a 2.6 x 1.6 mm block outlast the default time-outs
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/bfe.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfe.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous reset input, taken into core_clk by a two-stage synchronizer without asynchronous clear, so both edges are synchronized"

[[crossing]]
scheme = "reset"
from = ["echo_rst_n"]
modes = ["func"]
reason = "asynchronous reset input, taken into echo_clk by a two-stage synchronizer without asynchronous clear, so both edges are synchronized"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and the chains are stitched by placement after synthesis; the RTL has the scan ports with scan_out tied low"

[power]
mode = "func"
workload = "test=workload"
# the steady stream of 2,048-point lines, after the table fill and the first line's load
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
