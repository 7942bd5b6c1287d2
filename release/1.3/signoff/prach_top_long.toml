# Top level with the bench runs too long for CI
#
# Run its function checks with make bench-long, which runs
#   signoff run -j 4 release/1.3/signoff/prach_top_long.toml --only lock,design,bench,coverage,mutants --out build/bench_long
# The counters run takes about 30 ms of simulated time (3.6 million clk
# cycles), so every mutant would spend about 20 s more in it.
include = "release/1.3/signoff/prach_top.toml"
name = "prach_top-long"

# DROPPED counted up to its saturation
[[extra_bench]]
top = "prach_top_tb"
files = ["release/1.3/tb/prach_top_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=counters"]
