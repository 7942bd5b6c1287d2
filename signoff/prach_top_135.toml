# Wallowa-PRACH top level of the 135 MHz grade, with its four hypothesis banks
include = "signoff/prach_top_135.limits.toml"
design = "designs/prach_top_135.json"
patience = 3

# The signed-off layout is the ECO'd one; the flow's parasitics stage runs
# this configuration with -D layout=build/prach_top_135 and --only parasitics
# to time the ECO on sign-off's own extraction of the routed top.
[vars]
bank_views = "build/prach_bank_135/views"
layout = "build/prach_top_135/eco"

[files]
synth = "build/prach_top_135/synth.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

# Activity for power from the workload's two whole periods of R = 8 occasions
# at one occasion per millisecond, as the workload run marks them. The reset,
# the closing R = 1 occasion and the drain after it are left out.
[power]
workload = "test=workload"
from_ns = "sustained_from_ns"
to_ns = "sustained_to_ns"

[[mode]]
name = "func"
sdc = ["flow/constraints/prach_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/prach_top.sdc"]

# Ports that the limits leave out in func: scan ports take the budgets of the
# interfaces beside them, and every input has the same driver.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.2]
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_2"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "prach_bank"
lef = "$bank_views/prach_bank.lef"
gds = "build/prach_bank_135/eco/final.gds"
lib = { slow = "$bank_views/prach_bank_slow.lib", typical = "$bank_views/prach_bank_typ.lib", fast = "$bank_views/prach_bank_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "host_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "host_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in shift, and the tester holds both resets inactive while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_bridge.host_request"]
reason = "the host's request level enters the core through its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_bridge.core_ack"]
reason = "the core's acknowledge level returns to the host through its two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_host_bridge.host_write", "u_host_bridge.host_addr", "u_host_bridge.host_wdata"]
reason = "held from before the request rises until the acknowledge falls, and copied by the core only on the synchronized request edge"

[[crossing]]
scheme = "qualified"
from = ["u_host_bridge.core_rdata"]
reason = "loaded on the core edge that raises the acknowledge and held until the next read; the host samples it only once the acknowledge has passed its two-flop synchronizer, two or more host_clk cycles later, and the path is bounded at 6 ns"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis, and the RTL ties the top's scan_out bits low"

# Register-port bits that no register holds
[[allow]]
what = "unread_input"
names = ["reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register of the map has a field above bit 28, so a write's top three data bits are ignored, as the register map states"

[[allow]]
what = "constant_output"
names = ["reg_rdata[29]", "reg_rdata[31]"]
reason = "bits 29 and 31 read 0 from every register: ID (0x50524348) has them clear and no other field reaches them"

# cases written for four mutant survivors of the default draw (tests/cases/survivors.toml), and for two top defects
[[extra_bench]]
top = "prach_top_tb"
files = ["tb/prach_top_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=zones +case=tests/cases/survivors/zones_off",
            "+test=zones +case=tests/cases/survivors/profile_last_row",
            "+test=zones +case=tests/cases/survivors/weak_arrivals",
            "+test=zones +case=tests/cases/survivors/quiet_occasion",
            # merge at N_CS 1 and STATUS busy across the start of the final pass (model/gen_defect_cases.py)
            "+test=adjacent_windows +case=tests/cases/defects/adjacent_windows",
            "+test=ncs1_windows +case=tests/cases/defects/ncs1_windows",
            "+test=status_sweep +case=tests/cases/defects/status_sweep +watchdog_ns=20000000"]
