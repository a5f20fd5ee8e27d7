#!/bin/sh
# Cell count and logic-only slack of one RTL module, mapped to the RVT
# slow-corner cells with the flow's ABC script.
# Usage: scripts/module_cells.sh MODULE [CHANNELS] [OUT_DIR]
# MODULE_CELLS_LIB names a folder of unpacked RVT SS Liberty files.
# MODULE_CLOCKS lists clock ports and periods in ps, for example "clk 1111".
set -eu
module=$1
channels=${2:-24}
out=${3:-build/module_cells/$module}
lib_dir=${MODULE_CELLS_LIB:?set MODULE_CELLS_LIB}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"

# kit cells and macros that the wrappers name
cat > "$out/stubs.sv" <<'STUBS'
(* blackbox *) module ICGx1_ASAP7_75t_R(input CLK, input ENA, input SE, output GCLK); endmodule
(* blackbox *) module AO222x2_ASAP7_75t_SL(input A1, A2, B1, B2, C1, C2, output Y); endmodule
(* blackbox *) module AO22x2_ASAP7_75t_R(input A1, A2, B1, B2, output Y); endmodule
(* blackbox *) module INVx1_ASAP7_75t_R(input A, output Y); endmodule
(* blackbox *) module fakeregfile_128x64(input wclk, input wen_in, input [6:0] waddr_in, input [63:0] wdata_in, input [63:0] wmask_in, input rclk, input ren_in, input [6:0] raddr_in, output [63:0] rdata_out); endmodule
(* blackbox *) module fakeregfile_32x46(input wclk, input wen_in, input [4:0] waddr_in, input [45:0] wdata_in, input [45:0] wmask_in, input rclk, input ren_in, input [4:0] raddr_in, output [45:0] rdata_out); endmodule
STUBS

libs=""
for lib in "$lib_dir"/*.lib; do
  libs="$libs -liberty $lib"
done
dont_use="-dont_use *DFFHQx4* -dont_use SDF* -dont_use ICG* -dont_use *x1p* -dont_use *xp*"

cat > "$out/cells.ys" <<YS
read_slang $out/stubs.sv $root/rtl/*.sv --top $module -G CHANNELS=$channels
hierarchy -top $module
synth -top $module -flatten
rename -wire
dfflibmap $libs $dont_use
abc -D 941 -script $flow_home/scripts/abc_speed.script $libs $dont_use
opt_clean -purge
tee -o $out/stat.txt stat $libs
write_verilog -noattr $out/netlist.v
YS
TMPDIR=/tmp yosys -q -s "$out/cells.ys" > "$out/yosys.log" 2>&1

# counts without buffers and inverters
awk '$3 ~ /_ASAP7_75t_/ { total += $1; if ($3 ~ /^(BUF|INV|HB)/) buffers += $1; if ($3 ~ /^DFF/) flops += $1 }
  END { printf "cells %d  without buffers %d  flops %d\n", total, total - buffers, flops }' \
  "$out/stat.txt" | tee "$out/count.txt"
[ "${MODULE_CELLS_STA:-1}" = 1 ] || exit 0

# Slack at the slow corner after a quick placement of the module alone, RVT
# only, ideal clocks, 5% derate and 3% uncertainty, ports unconstrained: first
# after design repair (as the flow's placement stage), then after timing repair.
platform=$flow_home/platforms/asap7
cat > "$out/place.tcl" <<TCL
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach lib [glob $lib_dir/*.lib] { read_liberty \$lib }
read_verilog $out/netlist.v
link_design $module
initialize_floorplan -utilization 40 -aspect_ratio 1 -core_space 2 -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5 -random
foreach {name period} {${MODULE_CLOCKS:-lclk 941 l_clk 941 sclk 1111 s_clk 1111 hclk 4000 h_clk 4000 clk 941}} {
  set ports [get_ports -quiet \$name]
  if {[llength \$ports]} {
    create_clock -name \$name -period \$period \$ports
    set_clock_uncertainty -setup [expr {0.03 * \$period}] [get_clocks \$name]
  }
}
set_timing_derate -late 1.05
set_timing_derate -early 0.95
source $platform/setRC.tcl
global_placement -density 0.6 -skip_io
set_max_fanout 16 [current_design]
estimate_parasitics -placement
repair_design
puts "SLACK after design repair"
report_checks -group_path_count 5 -format end
report_checks -fields {fanout} -digits 1
repair_timing -setup -skip_pin_swap
puts "SLACK after timing repair"
report_checks -group_path_count 5 -format end
TCL
openroad -no_splash -threads 4 -exit "$out/place.tcl" > "$out/place.txt" 2>&1
grep -A7 "^SLACK after" "$out/place.txt" | grep -E "^SLACK|VIOLATED|MET" | awk '/^SLACK/ { print; n = 0; next } n++ < 2'
