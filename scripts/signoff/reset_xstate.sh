#!/bin/bash
# Four-state reset check of the top's gate-level netlist in Icarus
# usage: scripts/signoff/reset_xstate.sh [BANK_NETLIST TOP_NETLIST]
set -u -o pipefail

bank_netlist=${1:-build/prach_bank_135/eco/final.v}
top_netlist=${2:-build/prach_top_135/eco/final.v}
work=build/signoff_scripts_135/reset
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

miss() {
  echo "MISS reset_xstate: $*"
  exit 1
}

for file in "$bank_netlist" "$top_netlist" tb/reset/reset_xstate_tb.sv tb/scan/sg13g2_slgcp_1.v; do
  [ -r "$file" ] || miss "cannot read $file"
done
mkdir -p $work

# cell models from the kit's Liberty; the clock gate's model is our own
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/sg13g2_cells.v" \
  || miss "yosys could not read $liberty"

iverilog -g2012 -DFUNCTIONAL -o $work/reset_xstate.vvp -s reset_xstate_tb \
  $work/sg13g2_cells.v tb/scan/sg13g2_slgcp_1.v \
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  "$bank_netlist" "$top_netlist" tb/reset/reset_xstate_tb.sv > $work/compile.log 2>&1 \
  || miss "iverilog: $(grep -m1 -i error $work/compile.log)"

timeout 600 vvp -n $work/reset_xstate.vvp > $work/reset_xstate.log 2>&1
status=$?
[ $status -eq 124 ] && miss "simulation ran past 600 s"
grep '^RESET' $work/reset_xstate.log | sed -e 's/^RESET PASS/ok   reset_xstate: PASS/' -e 's/^RESET FAIL/MISS reset_xstate:/' \
  -e 's/^RESET /info reset_xstate: /'
[ $status -eq 0 ] || miss "vvp exited with $status"
[ "$(grep '^RESET' $work/reset_xstate.log | tail -n 1)" = "RESET PASS" ] || exit 1
