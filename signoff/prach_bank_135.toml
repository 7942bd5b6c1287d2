# Hypothesis bank of the 135 MHz grade, hardened and placed four times at the top
include = "signoff/prach_bank_135.limits.toml"
design = "designs/prach_bank_135.json"

# The signed-off layout is the ECO'd one; the flow's parasitics stage runs
# this configuration with -D layout=build/prach_bank_135 and --only parasitics
# to time the ECO on sign-off's own extraction of the routed bank.
[vars]
layout = "build/prach_bank_135/eco"

[files]
synth = "build/prach_bank_135/synth.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/prach_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/prach_bank.sdc"]

# Port budgets as derived in the bank's constraints. The top's share of each
# boundary path is the port delay, and the bank keeps the rest of the period.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 2.5]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 4.0]
load_ff = 50

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Activity for power from the workload's two whole periods of R = 8 occasions
# at one occasion per millisecond, as the workload run marks them. The reset,
# the closing R = 1 occasion and the drain after it are left out.
[power]
workload = "test=workload"
from_ns = "sustained_from_ns"
to_ns = "sustained_to_ns"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the bench tests the bank where it stands, inside the top's RTL
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis, and the RTL ties scan_out low"

# Inputs that the bank's logic does not read
[[allow]]
what = "unread_input"
names = ["bc_ctrl[7]", "bc_ctrl[8]", "bc_ctrl[9]", "bc_ctrl[11]", "test_mode"]
reason = "the root field of bc_ctrl is for the top's bookkeeping, since the top knows which root each pass belongs to; the last flag feeds only an RTL assertion; the bank has no reset synchronizer to bypass, so test_mode reaches nothing and stays a port only to keep the test interface of both levels alike"

# cases written for four mutant survivors of the default draw (tests/cases/survivors.toml), and for two top defects
[[extra_bench]]
top = "prach_top_tb"
files = ["rtl/top/prach_top.sv", "rtl/top/prach_top_broadcast.sv", "rtl/top/prach_top_coefgen.sv", "rtl/top/prach_top_cordic.sv", "rtl/top/prach_top_egress.sv", "rtl/top/prach_top_host_bridge.sv", "rtl/top/prach_top_ingress.sv", "rtl/top/prach_top_merge.sv", "rtl/top/prach_top_regfile.sv", "rtl/top/prach_top_sequencer.sv", "rtl/top/prach_top_symbuf.sv", "tb/prach_top_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=zones +case=tests/cases/survivors/zones_off",
            "+test=zones +case=tests/cases/survivors/profile_last_row",
            "+test=zones +case=tests/cases/survivors/weak_arrivals",
            "+test=zones +case=tests/cases/survivors/quiet_occasion",
            # merge at N_CS 1 and STATUS busy across the start of the final pass (model/gen_defect_cases.py)
            "+test=adjacent_windows +case=tests/cases/defects/adjacent_windows",
            "+test=ncs1_windows +case=tests/cases/defects/ncs1_windows",
            "+test=status_sweep +case=tests/cases/defects/status_sweep +watchdog_ns=20000000"]
