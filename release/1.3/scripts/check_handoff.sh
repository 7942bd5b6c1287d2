#!/bin/bash
# Every hand-off view present, not empty and of its kind
# usage: release/1.3/scripts/check_handoff.sh HANDOFF_DIR

set -u
dir=${1:?usage: check_handoff.sh HANDOFF_DIR}
misses=0

# view, then a line that the view must hold
views=(
  prach_top/prach_top.gds ''
  prach_top/prach_top.lef '^MACRO prach_top$'
  prach_top/prach_top_slow.lib '^library \(prach_top_slow\)'
  prach_top/prach_top_fast.lib '^library \(prach_top_fast\)'
  prach_top/prach_top_slow_early.lib '^library \(prach_top_slow_early\)'
  prach_top/prach_top_fast_early.lib '^library \(prach_top_fast_early\)'
  prach_top/prach_top.v '^module prach_top '
  prach_top/prach_top_slow.spef '^\*DESIGN "prach_top"'
  prach_top/prach_top_fast.spef '^\*DESIGN "prach_top"'
  prach_top/prach_top_func.sdc '^create_clock -name clk '
  prach_top/prach_top_shift.sdc '^create_clock -name clk '
  prach_bank/prach_bank.gds ''
  prach_bank/prach_bank.lef '^MACRO prach_bank$'
  prach_bank/prach_bank_slow.lib '^library \(prach_bank_slow\)'
  prach_bank/prach_bank_fast.lib '^library \(prach_bank_fast\)'
  prach_bank/prach_bank.v '^module prach_bank '
  prach_bank/prach_bank_slow.spef '^\*DESIGN "prach_bank"'
  prach_bank/prach_bank_fast.spef '^\*DESIGN "prach_bank"'
  prach_bank/prach_bank_func.sdc '^create_clock -name clk '
  prach_bank/prach_bank_shift.sdc '^create_clock -name clk '
  prach_bank/latency_sheet.csv '^corner,sinks,count,mean_ns,min_ns,max_ns,spread_ns$'
)

for ((i = 0; i < ${#views[@]}; i += 2)); do
  view=$dir/${views[i]}
  pattern=${views[i + 1]}
  if [ ! -e "$view" ]; then
    echo "MISS handoff: $view is missing"
    misses=$((misses + 1))
  elif [ ! -s "$view" ]; then
    echo "MISS handoff: $view is empty"
    misses=$((misses + 1))
  elif [ -z "$pattern" ]; then
    # A GDS stream opens with its HEADER record.
    if [ "$(head -c 4 "$view" | od -An -tx1 | tr -d ' \n')" != 00060002 ]; then
      echo "MISS handoff: $view is not a GDS stream"
      misses=$((misses + 1))
    else
      echo "ok   handoff: $view"
    fi
  elif ! grep -Eq -m1 "$pattern" "$view"; then
    echo "MISS handoff: $view has no line matching $pattern"
    misses=$((misses + 1))
  else
    echo "ok   handoff: $view"
  fi
done

[ "$misses" -eq 0 ]
