# Release 1.3 of the top level: BANK_ENABLE as a metal-only change of release 1.2
include = "release/1.3/signoff/prach_top_checks.toml"
design = "release/1.3/designs/prach_top_eco.json"
patience = 3

# The patched RTL and bench are a copy of the frozen ones with the patches
# of release/1.3/eco/bank_enable applied (make bank-enable-source), and files.synth is
# that RTL's synthesis. The layout is release 1.2's final top with the
# patch's spares connected (make bank-enable-patch).
[vars]
bank_views = "build/prach_bank/views"
layout = "build/bank_enable/patch"

[files]
synth = "build/bank_enable/prach_top/synth.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

# Activity for power from the workload's two whole periods of R = 8 occasions
# at one occasion per millisecond, as the workload run marks them. The reset,
# the closing R = 1 occasion and the drain after it are left out.
[power]
workload = "test=workload,case=workload"
from_ns = "sustained_from_ns"
to_ns = "sustained_to_ns"

[frozen]
start = "build/prach_top/eco/final.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
reason = "release 1.3 changes metal only: spare cells placed at release 1.2 are connected, and nothing else is added, moved, resized or removed"

# metal-only bars
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
