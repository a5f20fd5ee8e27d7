#!/usr/bin/env bash
# Line clock switch testbench over many seeds, on the RTL and on the routed switch
#
# Usage: scripts/clock_switch_sweep.sh [rtl] [ss] [ff]

set -u -o pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
RESULTS=build/flow/results/asap7/jabiru_gmp/${FLOW_VARIANT:-base}
WORK=${WORK:-build/switch}
SEEDS=${SEEDS:-32}
JOBS=${JOBS:-4}
MUX_RTL=${MUX_RTL:-rtl/line_clock_mux.sv}
CELLS=$WORK/cells
corners=${*:-rtl ss ff}
failed=0
summary=()
mkdir -p "$CELLS"

setup_failed() {
  echo "FAIL switch_setup - $1"
  exit 1
}

# Cell models
# The kit ships RVT models only, so renamed copies stand in for the L and SL
# cells. Their 10 ps precision would round the SDF delays, so it becomes 1 fs.
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
cell_libraries=()
for file in "$models"/asap7sc7p5t_*.v; do
  [ -f "$file" ] || setup_failed "cell models missing in $models"
  name=$(basename "$file" .v)
  for vt in R L SL; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" -e 's#^`timescale 1ns/10ps#`timescale 1ns/1fs#' \
      "$file" > "$CELLS/${name}_$vt.v.$$"
    mv -f "$CELLS/${name}_$vt.v.$$" "$CELLS/${name}_$vt.v"
    cell_libraries+=(-l "$CELLS/${name}_$vt.v")
  done
done

# One run of the bench per seed, and the shortest phases over all of them
run_seeds() {
  local name=$1
  local image=$2
  local folder=$WORK/$name
  rm -f "$folder"/seed_*.log
  seq 1 "$SEEDS" | xargs -P "$JOBS" -I{} \
    sh -c "timeout 300 vvp -n $image +seed={} +period_ns=0.941 > $folder/seed_{}.log 2>&1"

  local passed=0
  local high=""
  local low=""
  local limit=""
  for seed in $(seq 1 "$SEEDS"); do
    local log=$folder/seed_$seed.log
    if grep -q '^BENCH PASS' "$log" && ! grep -q '^BENCH FAIL' "$log"; then
      passed=$((passed + 1))
    elif [ $((seed - passed)) -le 3 ]; then
      echo "  $name seed $seed: $(grep -m1 -E '^(ERROR|BENCH FAIL)' "$log" || echo 'no verdict') (see $log)"
    fi
    high=$(awk -v best="$high" '$1 == "FIGURE" && $2 == "shortest_high_ps" && (best == "" || $3 < best) { best = $3 } END { print best }' "$log")
    low=$(awk -v best="$low" '$1 == "FIGURE" && $2 == "shortest_low_ps" && (best == "" || $3 < best) { best = $3 } END { print best }' "$log")
    limit=$(awk -v value="$limit" '$1 == "FIGURE" && $2 == "limit_ps" { value = $3 } END { print value }' "$log")
  done

  local verdict=PASS
  if [ "$passed" -ne "$SEEDS" ] || [ -z "$high" ] || [ -z "$low" ]; then
    verdict=FAIL
    failed=1
  fi
  summary+=("$verdict $name: $passed of $SEEDS seeds pass, shortest high ${high:-?} ps, shortest low ${low:-?} ps, limit ${limit:-?} ps")
}

# RTL
if [[ " $corners " == *" rtl "* ]]; then
  mkdir -p "$WORK/rtl"
  iverilog -g2012 -o "$WORK/rtl/bench.vvp" -s line_clock_mux_tb \
    tb/line_clock_mux_tb.sv "$MUX_RTL" rtl/test_clock_mux.sv "${cell_libraries[@]}" \
    > "$WORK/rtl/compile.log" 2>&1 || setup_failed "iverilog failed on the RTL (see $WORK/rtl/compile.log)"
  run_seeds rtl "$WORK/rtl/bench.vvp"
fi

# Switch cut from the routed netlist
gate_corners=()
for corner in ss ff; do
  [[ " $corners " == *" $corner "* ]] && gate_corners+=("$corner")
done
if [ ${#gate_corners[@]} -gt 0 ]; then
  netlist=${NETLIST:-$RESULTS/6_final.v}
  spef=${SPEF:-$RESULTS/6_final.spef}
  [ -f "$netlist" ] && [ -f "$spef" ] || setup_failed "no routed netlist and SPEF at $netlist and $spef"
  mkdir -p "$WORK/gate"
  python3 scripts/clock_switch_cells.py cut "$netlist" "$spef" "$WORK/gate" > "$WORK/gate/cut.log" 2>&1 \
    || setup_failed "could not cut the switch out of $netlist (see $WORK/gate/cut.log)"
  cat "$WORK/gate/cut.log"
fi

# Routed switch at each corner
# Delays come from OpenSTA with the routed parasitics, and each corner runs
# twice, with the arcs bounded for the shortest high and the shortest low phase.
library_folder=$FLOW_HOME/platforms/asap7/lib/NLDM
for corner in "${gate_corners[@]}"; do
  CORNER=${corner^^}
  cat > "$WORK/gate/sdf_$corner.tcl" <<EOF
foreach vt {RVT LVT SLVT} {
  read_liberty $library_folder/asap7sc7p5t_AO_\${vt}_${CORNER}_nldm_211120.lib.gz
  read_liberty $library_folder/asap7sc7p5t_INVBUF_\${vt}_${CORNER}_nldm_220122.lib.gz
  read_liberty $library_folder/asap7sc7p5t_OA_\${vt}_${CORNER}_nldm_211120.lib.gz
  read_liberty $library_folder/asap7sc7p5t_SIMPLE_\${vt}_${CORNER}_nldm_211120.lib.gz
  read_liberty $library_folder/asap7sc7p5t_SEQ_\${vt}_${CORNER}_nldm_220123.lib
}
read_verilog $WORK/gate/switch_cells.v
link_design line_clock_mux_cells
read_spef $WORK/gate/switch_cells.spef
report_parasitic_annotation
write_sdf -digits 4 -no_timestamp -no_version $WORK/gate/switch_$corner.sdf
EOF
  sta -no_splash -exit "$WORK/gate/sdf_$corner.tcl" > "$WORK/gate/sdf_$corner.log" 2>&1 \
    && [ -s "$WORK/gate/switch_$corner.sdf" ] \
    || setup_failed "OpenSTA wrote no SDF at $corner (see $WORK/gate/sdf_$corner.log)"
  python3 scripts/clock_switch_cells.py sdf "$WORK/gate/switch_$corner.sdf" "$WORK/gate/switch_$corner" \
    || setup_failed "could not bound the SDF at $corner"

  for variant in late_rise late_fall; do
    name=${corner}_$variant
    mkdir -p "$WORK/$name"
    sed "s#SDF_FILE#$WORK/gate/switch_${corner}_$variant.sdf#" "$WORK/gate/line_clock_mux.v" > "$WORK/$name/line_clock_mux.v"
    iverilog -g2012 -gspecify -ginterconnect -o "$WORK/$name/bench.vvp" -s line_clock_mux_tb \
      tb/line_clock_mux_tb.sv "$WORK/$name/line_clock_mux.v" "$WORK/gate/switch_cells.v" "${cell_libraries[@]}" \
      > "$WORK/$name/compile.log" 2>&1 || setup_failed "iverilog failed on the $corner netlist (see $WORK/$name/compile.log)"
    run_seeds "$name" "$WORK/$name/bench.vvp"
    if grep -q '^SDF ERROR' "$WORK/$name/seed_1.log"; then
      summary+=("FAIL $name: SDF not fully annotated (see $WORK/$name/seed_1.log)")
      failed=1
    fi
  done
done

# Results
printf '%s\n' "${summary[@]}"
[ "$failed" -eq 0 ]
