#!/usr/bin/env bash
# Opens every hand-off view once, with the tool that integration reads it
# with, and times each mode's constraints on the netlist
set -u

views=${1:?usage: scripts/check_views.sh VIEWS_DIRECTORY}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
cpus=${VIEWS_CPUS:-10-14}
scratch=$views/check
rm -rf "$scratch"
mkdir -p "$scratch"

modes="rate_a rate_b scan_shift"
models="rate_a_ss rate_a_ff rate_b_ss rate_b_ff scan_shift_ss"
rc_corners=${VIEWS_RC_CORNERS:-nominal}

lib_dir=$platform/lib/NLDM
slow_liberty=""
for vt in LVT RVT SLVT; do
  slow_liberty+=" $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
  slow_liberty+=" $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
  slow_liberty+=" $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
  slow_liberty+=" $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
  slow_liberty+=" $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
done
slow_liberty+=" $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_32x46.lib"
cell_lefs="$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/fakeregfile_128x64.lef
  $platform/lef/fakeregfile_32x46.lef"
tech_lef=$platform/lef/asap7_tech_1x_201209.lef

# Each session prints "BEGIN view" before it reads a view and "END view
# detail" once the view is read and checked. A view passes when it has an END
# line and no warning or error between the two.
run_session() {
  local name=$1
  shift
  env SLOW_LIBERTY="$slow_liberty" CELL_LEFS="$cell_lefs" TECH_LEF="$tech_lef" VIEWS="$views" \
    SCRATCH="$scratch" MODES="$modes" RC_CORNERS="$rc_corners" \
    timeout 3600 taskset -c "$cpus" "$@" > "$scratch/$name.log" 2>&1
}

# Layout session: abstract, netlist, parasitics and constraints
cat > "$scratch/layout.tcl" <<'EOF'
proc read_view {view script} {
  puts "BEGIN $view"
  if {[catch {uplevel #0 $script} detail]} {
    puts "Error: $detail"
  } else {
    puts "END $view $detail"
  }
}

suppress_message STA 1212
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach library $::env(SLOW_LIBERTY) {
  read_liberty $library
}

read_view jabiru_gmp.lef {
read_lef $::env(VIEWS)/jabiru_gmp.lef
set abstract [[ord::get_db] findMaster jabiru_gmp]
if {$abstract eq "NULL" || ![$abstract isBlock]} {
  error "no block jabiru_gmp in the abstract"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$abstract getWidth] / double($dbu)}]
set height [expr {[$abstract getHeight] / double($dbu)}]

# The upper arm's obstruction on M1 gives the notch corner
set notch_x ""
set obstructed_layers [dict create]
foreach box [$abstract getObstructions] {
  dict set obstructed_layers [[$box getTechLayer] getName] 1
  if {[[$box getTechLayer] getName] eq "M1" && [$box yMin] > 0} {
    set notch_x [expr {[$box xMax] / double($dbu)}]
    set notch_y [expr {[$box yMin] / double($dbu)}]
  }
}
if {$notch_x eq ""} {
  error "no upper arm among the M1 obstructions"
}
foreach box [$abstract getObstructions] {
  if {[$box xMax] > round($notch_x * $dbu) && [$box yMax] > round($notch_y * $dbu)} {
    error "obstruction in the notch on [[$box getTechLayer] getName]"
  }
}

# Pins on the outline of the L, supplies on M7
proc on_outline {box} {
  global dbu width height notch_x notch_y
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  expr {$x0 == 0 || $y0 == 0 || $x1 == $width || ($y1 == $height && $x1 <= $notch_x)
        || ($x1 == $notch_x && $y0 >= $notch_y) || ($y1 == $notch_y && $x0 >= $notch_x)}
}
set signal_pins {}
foreach mterm [$abstract getMTerms] {
  set type [$mterm getSigType]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$type in {POWER GROUND}} {
        if {$layer ne "M7"} {
          error "[$mterm getName] has a shape on $layer"
        }
      } elseif {![on_outline $box]} {
        error "pin [$mterm getName] is not on the outline"
      }
    }
  }
  if {$type ni {POWER GROUND}} {
    lappend signal_pins [$mterm getName]
  }
}
format "block %g x %g um, notch from (%g, %g) free on %d layers, %d signal pins on the outline, supplies on M7" \
  $width $height $notch_x $notch_y [dict size $obstructed_layers] [llength $signal_pins]
}

read_view jabiru_gmp.v {
read_verilog $::env(VIEWS)/jabiru_gmp.v
link_design jabiru_gmp
set block [ord::get_db_block]
set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
if {$ports ne [lsort $signal_pins]} {
  error "the netlist's ports differ from the abstract's signal pins"
}
format "linked, %d instances, %d ports equal to the abstract's signal pins" [llength [$block getInsts]] [llength $ports]
}

foreach corner $::env(RC_CORNERS) {
  read_view jabiru_gmp_$corner.spef {
    read_spef $::env(VIEWS)/jabiru_gmp_$corner.spef

    # A driver may go without parasitics only where its net has no load, such
    # as the clock tree's dummy loads and unread ports
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    set unannotated 0
    foreach line [split $report \n] {
      if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
        continue
      }
      incr unannotated
      set divider [string last / $name]
      if {$divider < 0} {
        set net [[$block findBTerm $name] getNet]
      } else {
        set inst [$block findInst [string range $name 0 [expr {$divider - 1}]]]
        set net [[$inst findITerm [string range $name [expr {$divider + 1}] end]] getNet]
      }
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          error "$name drives loads without parasitics"
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          error "$name drives a port without parasitics"
        }
      }
    }
    format "read onto the netlist, every loaded driver annotated (%d drivers without loads left out)" $unannotated
  }
}

foreach mode $::env(MODES) {
  read_view jabiru_gmp_$mode.sdc {
    set path $::env(VIEWS)/jabiru_gmp_$mode.sdc
    set channel [open $path]
    set lines [split [string trimright [read $channel]] \n]
    close $channel
    set statements 0
    foreach line $lines {
      if {[regexp {^[^#\s]} $line]} {
        incr statements
      }
    }
    if {![regexp {^# End of the constraints, (\d+) statements$} [lindex $lines end] -> count] || $count != $statements} {
      error "$path does not end with its statement count ($statements statements found)"
    }
    read_sdc -mode $mode $path
    format "read whole (%d statements), clocks %s" $statements [lsort [lmap clock [all_clocks] {get_name $clock}]]
  }
}
EOF

# Supply netlist session, linked against the LEF alone because the register
# files' Liberty has no supply pins
cat > "$scratch/supplies.tcl" <<'EOF'
suppress_message ORD 2011
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}

puts "BEGIN jabiru_gmp_supplies.v"
read_verilog $::env(VIEWS)/jabiru_gmp_supplies.v
link_design jabiru_gmp
set block [ord::get_db_block]
foreach supply {VDD VSS} {
  if {[$block findBTerm $supply] eq "NULL"} {
    error "no port $supply"
  }
}
set connected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      incr connected
    }
  }
}
puts "END jabiru_gmp_supplies.v linked, [llength [$block getInsts]] instances, $connected supply pins connected"
EOF

# Shell netlist for the timing models: the top's ports around one instance
{
  echo "module jabiru_gmp_shell ("
  grep -E '^\s*(input|output|inout)\b' "$views/jabiru_gmp.v" | sed -E 's/.*\s(\S+);\s*$/\1/' | paste -sd, -
  echo ");"
  grep -E '^\s*(input|output|inout)\b' "$views/jabiru_gmp.v"
  echo "jabiru_gmp u_block ("
  grep -E '^\s*(input|output|inout)\b' "$views/jabiru_gmp.v" | sed -E 's/.*\s(\S+);\s*$/  .\1(\1)/' | paste -sd, -
  echo ");"
  echo "endmodule"
} > "$scratch/jabiru_gmp_shell.v" 2>/dev/null

cat > "$scratch/liberty.tcl" <<'EOF'
puts "BEGIN $::env(MODEL_FILE)"
read_liberty $::env(VIEWS)/$::env(MODEL_FILE)
read_verilog $::env(SCRATCH)/jabiru_gmp_shell.v
link_design jabiru_gmp_shell

# write_timing_model keeps the supply ports as plain inputs
set signal_pins 0
set arcs 0
foreach pin [get_pins u_block/*] {
  if {[get_name $pin] in {VDD VSS}} {
    continue
  }
  incr signal_pins
  if {[get_property $pin direction] ne "output"} {
    incr arcs [llength [get_timing_edges -from $pin]]
  }
}
if {$signal_pins != [llength [get_ports *]]} {
  error "$signal_pins signal pins in the model, [llength [get_ports *]] ports on the shell"
}
set detail "linked to a shell of the netlist's ports, $signal_pins signal pins, $arcs timing arcs from inputs"

# Scan ports against tclk in the shift models: setup and hold on every
# scan_in and scan_en, clock to output on every scan_out
if {[string match jabiru_gmp_scan_shift_* $::env(MODEL_FILE)]} {
  set scan_arcs 0
  set missing {}
  foreach pin [get_pins {u_block/scan_in* u_block/scan_en u_block/scan_out*}] {
    set roles [lmap edge [get_timing_edges -from [get_pins u_block/tclk] -to $pin] {$edge role}]
    set needed {setup hold}
    if {[get_property $pin direction] eq "output"} {
      set needed {{Reg Clk to Q}}
    }
    foreach role $needed {
      if {$role in $roles} {
        incr scan_arcs
      } else {
        lappend missing "[get_name $pin] $role"
      }
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] scan port arcs against tclk missing, such as [join [lrange $missing 0 3] {, }]"
  }
  append detail ", $scan_arcs scan port arcs against tclk"
}
puts "END $::env(MODEL_FILE) $detail"
EOF

# Timing session: one mode's constraints on the netlist, which must leave no
# endpoint without a setup check. check_setup -unconstrained_endpoints can't
# judge that here. It lists every endpoint that only a set_max_delay bounds
# (scan_en, the resets), and it passes a register whose clock pin carries a
# clock without an active edge, as behind a clock gate whose test enable is
# held at 1. Parasitics change no constraint, so none are read.
cat > "$scratch/timing.tcl" <<'EOF'
suppress_msg 1212
foreach library $::env(SLOW_LIBERTY) {
  read_liberty $library
}

set check $::env(CHECK)
puts "BEGIN $check"
read_verilog $::env(VIEWS)/jabiru_gmp.v
link_design jabiru_gmp
read_sdc $::env(VIEWS)/jabiru_gmp_$::env(MODE).sdc

# Endpoints: outputs and the data pins of setup and hold checks
proc has_check {pin} {
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  set found 0
  while {[$edges has_next]} {
    if {[[$edges next] role] in {setup hold recovery removal}} {
      set found 1
      break
    }
  }
  $edges finish
  return $found
}

# A pin held constant, such as a scan flop's SE in shift, is not timed
sta::find_timing 1
set endpoints 0
set unconstrained {}
foreach pin [sta::endpoints] {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    continue
  }
  if {[get_property $pin is_port]} {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
  } elseif {![has_check $pin]} {
    continue
  }
  incr endpoints
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || $slack > 1e20} {
    lappend unconstrained [get_full_name $pin]
  }
}

if {[llength $unconstrained]} {
  puts "Error: [llength $unconstrained] of $endpoints endpoints have no setup check, such as\
    [join [lrange $unconstrained 0 3] {, }]"
  foreach name [lrange $unconstrained 0 99] {
    puts "  $name"
  }
} else {
  puts "END $check timed on jabiru_gmp.v, all $endpoints endpoints with a setup check"
}
EOF

cat > "$scratch/gds.py" <<'EOF'
import os
import klayout.db

path = os.path.join(os.environ["VIEWS"], "jabiru_gmp.gds")
print("BEGIN jabiru_gmp.gds", flush=True)
layout = klayout.db.Layout()
layout.read(path)
top = layout.cell("jabiru_gmp")
if top is None:
    raise SystemExit("no top cell jabiru_gmp")
box = top.dbbox()
print(f"END jabiru_gmp.gds top cell jabiru_gmp {box.width():g} x {box.height():g} um, "
      f"{layout.cells()} cells, {len(layout.layer_indexes())} layers")
EOF

# Sessions
run_session layout openroad -no_splash -exit -threads 4 "$scratch/layout.tcl" &
run_session supplies openroad -no_splash -exit -threads 1 "$scratch/supplies.tcl" &
wait
for mode in $modes; do
  MODE=$mode CHECK=timing:jabiru_gmp_$mode.sdc run_session "timing_$mode" sta -no_splash -exit "$scratch/timing.tcl" &
done
wait
for model in $models; do
  MODEL_FILE=jabiru_gmp_$model.lib run_session "liberty_$model" sta -no_splash -exit "$scratch/liberty.tcl"
done
run_session gds "${PYTHON_EXE:-python3}" "$scratch/gds.py"

# Verdict
expected="jabiru_gmp.gds jabiru_gmp.lef jabiru_gmp.v jabiru_gmp_supplies.v"
for corner in $rc_corners; do
  expected+=" jabiru_gmp_$corner.spef"
done
for mode in $modes; do
  expected+=" jabiru_gmp_$mode.sdc timing:jabiru_gmp_$mode.sdc"
done
for model in $models; do
  expected+=" jabiru_gmp_$model.lib"
done

status=0
for view in $expected; do
  if [ ! -s "$views/${view#timing:}" ]; then
    echo "FAIL $view missing"
    status=1
    continue
  fi
  verdict=$(cat "$scratch"/*.log | awk -v view="$view" '
    $1 == "BEGIN" && $2 == view { open = 1; problem = ""; next }
    open && $1 == "END" && $2 == view { $1 = ""; $2 = ""; sub(/^ +/, ""); done = $0; open = 0; next }
    open && problem == "" && /WARNING|ERROR|Error|error|Traceback|SystemExit/ { problem = $0 }
    END {
      if (done != "" && problem == "") print "PASS " view " " done
      else if (problem != "") print "FAIL " view " " problem
      else print "FAIL " view " not read to the end (see the logs in its check folder)"
    }')
  echo "$verdict"
  case $verdict in
    FAIL*) status=1 ;;
  esac
done
exit $status
