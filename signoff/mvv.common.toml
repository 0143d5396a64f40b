# Settings that the design and its functional ECO share

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/mvv_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mvv_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched into eight chains after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from fab_clk to core_clk"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "htrans[0] tells SEQ from NONSEQ; every register access is a single zero-wait transfer, so both are taken alike on htrans[1]"

# Port budgets in shift mode, the same as in func mode
[[timing.port]]
name = "sp_*"
modes = ["shift"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "vp_*"
modes = ["shift"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan ports, a fifth of the period each way
[[timing.port]]
name = "scan_*"
input_pct = [0, 20]
output_pct = [0, 20]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Clocks, resets and test controls: drivers only
[[timing.port]]
name = "core_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "fab_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "core_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"

# Activity for power: the steady window of the workload run
[power]
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# Crossings between fab_clk and core_clk
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ahb_hresetn"]
modes = ["func"]
reason = "both resets are asynchronous pins, synchronized on both edges by mvv_reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ahb_hresetn"]
modes = ["shift"]
reason = "with test_mode high the reset pins drive the reset nets through the bypass mux, under the tester's control"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request_q*", "u_cdc.error_ack_q*", "u_cdc.acknowledge_q*", "u_cdc.cfg_valid", "u_cdc.error_level_q*", "u_cdc.ready_level_q*", "u_cdc.idle_level_q*", "u_cdc.count_gray_q*"]
reason = "handshake levels, status levels and the Gray-coded vector count, each through mvv_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.transfer_q*"]
reason = "the register set is held while the request is high, and the core takes it only on its synchronized request"
