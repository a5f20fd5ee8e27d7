#!/usr/bin/env bash
# Four-state simulation of the netlist through reset
#
# Usage: scripts/xprop_sim.sh [NETLIST.v]

set -u -o pipefail
netlist=${1:+$(realpath -m "$1")}
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
RESULTS=build/flow/results/asap7/jabiru_gmp/${FLOW_VARIANT:-base}
WORK=build/checks/xprop
CELLS=build/checks/cells
CONTROL_OUTPUTS=12
mkdir -p "$WORK" "$CELLS"

setup_failed() {
  echo "FAIL xprop_setup - $1"
  echo "0 passed, 1 failed"
  exit 1
}

netlist=${netlist:-$RESULTS/1_2_yosys.v}
[ -f "$netlist" ] || setup_failed "no netlist at $netlist"

# Cell models
# The kit ships RVT models only. The L and SL cells are the same logic, so
# renamed copies stand in for them, and the UDPs, guarded by defines, load once.
# The gates that only feed timing-check conditions are dropped, because Icarus
# ignores the specify blocks that read them.
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
cell_libraries=()
for file in "$models"/asap7sc7p5t_*.v "$models"/empty.v; do
  [ -f "$file" ] || setup_failed "cell models missing in $models"
  name=$(basename "$file" .v)
  for vt in R L SL; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
        -e '/\/\/ Additional timing gates/,/^\tspecify/{/^\tspecify/!d}' \
        "$file" > "$CELLS/${name}_$vt.v.$$"
    mv -f "$CELLS/${name}_$vt.v.$$" "$CELLS/${name}_$vt.v"
    cell_libraries+=(-l "$CELLS/${name}_$vt.v")
  done
done

# Simulation
iverilog -g2012 -o "$WORK/xprop.vvp" -s xprop_tb \
  tests/xprop/xprop_tb.sv tb/macros/*.sv "$netlist" "${cell_libraries[@]}" \
  > "$WORK/compile.log" 2>&1 || setup_failed "iverilog failed (see $WORK/compile.log)"
vvp -n "$WORK/xprop.vvp" > "$WORK/sim.log" 2>&1 || setup_failed "vvp failed (see $WORK/sim.log)"

# Results
grep -E '^(PASS|FAIL) ' "$WORK/sim.log"
passed=$(grep -c '^PASS ' "$WORK/sim.log")
failed=$(grep -c '^FAIL ' "$WORK/sim.log")
if [ $((passed + failed)) -ne $CONTROL_OUTPUTS ]; then
  echo "FAIL xprop_results $((passed + failed)) expected $CONTROL_OUTPUTS results from the bench (see $WORK/sim.log)"
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
