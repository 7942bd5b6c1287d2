# Wallowa-PRACH top level with its four hypothesis banks, as frozen at release 1.2
include = "release/1.3/signoff/prach_top_checks.toml"
design = "release/1.3/designs/prach_top.json"
patience = 3

# The signed-off layout is the ECO'd one; the flow's parasitics stage runs
# this configuration with -D layout=build/prach_top and --only parasitics
# to time the ECO on sign-off's own extraction of the routed top.
[vars]
bank_views = "build/prach_bank/views"
layout = "build/prach_top/eco"

[files]
synth = "build/prach_top/synth.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

# Activity for power from the workload's two whole periods of R = 8 occasions
# at one occasion per millisecond, as the workload run marks them. The reset,
# the closing R = 1 occasion and the drain after it are left out.
[power]
workload = "test=workload"
from_ns = "sustained_from_ns"
to_ns = "sustained_to_ns"
