#!/bin/sh
# Sequential equivalence of one RTL module against its copy at an earlier commit.
#
# usage: scripts/equiv_rtl.sh REV MODULE [PARAM=VALUE ...]
#
# Both copies are elaborated with the working tree's other RTL files, and Yosys
# pairs their registers by name, so this proves a timing change that keeps every
# register (the usual case after RTL freeze). It fails on any unproven bit.
set -eu

rev=$1
module=$2
shift 2

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

params=""
for p in "$@"; do
  params="$params -G $p"
done

# Clock gate as a plain AND, so that both copies see the same gated clocks
cat > "$work/icg.sv" <<'EOF'
module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  assign GCLK = CLK & (ENA | SE);
endmodule
EOF

git show "$rev:rtl/$module.sv" | sed "s/^module $module\b/module ${module}_gold/" > "$work/gold.sv"
others=$(ls rtl/*.sv | grep -v "^rtl/$module.sv$" | tr '\n' ' ')

cat > "$work/equiv.ys" <<EOF
read_slang $work/icg.sv $others $work/gold.sv $params --top ${module}_gold
hierarchy -top ${module}_gold
proc
flatten
opt_clean
rename ${module}_gold gold
design -stash gold_design

read_slang $work/icg.sv $others rtl/$module.sv $params --top $module
hierarchy -top $module
proc
flatten
opt_clean
rename $module gate
design -stash gate_design

design -copy-from gold_design -as gold gold
design -copy-from gate_design -as gate gate
async2sync
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_status -assert
EOF

TMPDIR=${TMPDIR:-/tmp} yosys -q -l "$work/equiv.log" "$work/equiv.ys" > /dev/null || {
  grep -E "Unproven|ERROR" "$work/equiv.log" | head -20
  echo "EQUIV FAIL $module against $rev"
  exit 1
}
grep -E "Equivalence successfully proven|proven and" "$work/equiv.log"
echo "EQUIV PASS $module against $rev"
