#!/usr/bin/env bash
# Scan shift simulation of every chain in the scan-inserted netlist
#
# Usage: scripts/scan_shift_sim.sh [NETLIST.v | DATABASE.odb]

set -u -o pipefail
input=${1:+$(realpath -m "$1")}
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
RESULTS=build/flow/results/asap7/jabiru_gmp/${FLOW_VARIANT:-base}
WORK=build/checks/scan
CELLS=build/checks/cells
mkdir -p "$WORK" "$CELLS"

setup_failed() {
  echo "FAIL scan_setup - $1"
  echo "0 passed, 1 failed"
  exit 1
}

# Netlist: the final one, else the latest database with chains
if [ -z "$input" ]; then
  for candidate in 6_final.v 6_final.odb 5_route.odb 4_cts.odb 3_place.odb; do
    if [ -f "$RESULTS/$candidate" ]; then
      input=$RESULTS/$candidate
      break
    fi
  done
fi
[ -n "$input" ] && [ -f "$input" ] || setup_failed "no scan-inserted netlist or database under $RESULTS"

netlist=$input
if [[ "$input" == *.odb ]]; then
  netlist=$WORK/netlist.v
  cat > "$WORK/write_netlist.tcl" <<EOF
read_db $input
write_verilog $netlist
EOF
  openroad -no_splash -exit -threads 1 "$WORK/write_netlist.tcl" > "$WORK/write_netlist.log" 2>&1 \
    || setup_failed "openroad could not write the netlist of $input (see $WORK/write_netlist.log)"
fi

# Cell models
# The kit ships RVT models only. The L and SL cells are the same logic, so
# renamed copies stand in for them, and the UDPs, guarded by defines, load once.
# The gates that only feed timing-check conditions are dropped, because Icarus
# ignores the specify blocks and they double the run time.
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

# Chains traced in the netlist, and the bench header
python3 - "$netlist" "$WORK" <<'EOF' || setup_failed "could not read $netlist"
import json
import re
import sys

netlist_path, work = sys.argv[1], sys.argv[2]
text = open(netlist_path).read()

instance_re = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.M | re.S)
pin_re = re.compile(r'\.(\w+)\(\s*([^()]*?)\s*\)')
assign_re = re.compile(r'^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;', re.M)
outputs = {'Y', 'QN', 'Q', 'GCLK', 'CON', 'SN', 'H', 'L', 'rdata_out'}
keywords = {'module', 'input', 'output', 'inout', 'wire', 'assign'}

masters = {}
pins = {}
driver = {}
loads = {}
for master, name, body in instance_re.findall(text):
    if master in keywords:
        continue
    masters[name] = master
    pins[name] = dict(pin_re.findall(body))
    for pin, net in pins[name].items():
        if pin in outputs:
            driver[net] = (name, pin)
        else:
            loads.setdefault(net, []).append((name, pin))
alias = dict(assign_re.findall(text))


def resolve(net):
    seen = 0
    while net in alias and seen < 100:
        net = alias[net]
        seen += 1
    return net


def is_buffer(master):
    return re.match(r'(BUF|HB|INV|CKINV)', master) is not None


def is_inverter(master):
    return re.match(r'(INV|CKINV)', master) is not None


def is_scan_flop(master):
    return master.startswith('SDF')


# Clock root of a net: first cell that is not a buffer, inverter or clock gate
roots = {}


def clock_root(net):
    start = net
    if start in roots:
        return roots[start]
    for _ in range(64):
        net = resolve(net)
        if net not in driver:
            root = 'port:' + net
            break
        inst, _pin = driver[net]
        master = masters[inst]
        if is_buffer(master):
            net = pins[inst].get('A', '')
        elif master.startswith('ICG'):
            net = pins[inst].get('CLK', '')
        else:
            root = inst
            break
    else:
        root = 'deep'

    # The tree builder's copy of a clock cell (clone_N_name) has the same
    # inputs as its original, so its flops stay in the original's domain
    copy = re.match(r'(\\?)clone_\d+_(.*)', root)
    if copy and copy.group(1) + copy.group(2) in masters \
            and masters[copy.group(1) + copy.group(2)] == masters[root]:
        root = copy.group(1) + copy.group(2)
    roots[start] = root
    return root


scan_flops = [name for name, master in masters.items() if is_scan_flop(master)]
chains = []
for chain in range(16):
    port = 'scan_out[%d]' % chain
    net = resolve(port)
    flops = 0
    inverters = 0
    domains = set()
    status = 'complete'
    end = ''
    contention = ''
    if net != port and port in driver:
        contention = '%s and %s' % (net, driver[port][0])
    for _ in range(len(masters) + 1):
        match = re.fullmatch(r'scan_in\[(\d+)\]', net)
        if match:
            if int(match.group(1)) != chain:
                status = 'crossed'
                end = net
            break
        if net not in driver:
            status = 'broken'
            end = 'undriven net ' + net
            break
        inst, pin = driver[net]
        master = masters[inst]
        if is_scan_flop(master) and pin == 'QN':
            flops += 1
            domains.add(clock_root(pins[inst].get('CLK', '')))
            net = resolve(pins[inst].get('SI', ''))
        elif is_buffer(master):
            inverters += is_inverter(master)
            net = resolve(pins[inst].get('A', ''))
        else:
            status = 'broken'
            end = '%s (%s) pin %s' % (inst, master, pin)
            break
    chains.append({'chain': chain, 'status': status, 'end': end, 'contention': contention, 'flops': flops,
                   'inverted': (flops + inverters) % 2, 'domains': sorted(domains)})

# Line clock probe: first scan flop fed from the line clock switch
probe = ''
switch = [name for name in masters if name.rstrip().endswith('u_line_clock_ao')]
if switch:
    frontier = [pins[switch[0]].get('Y', '')]
    visited = set()
    while frontier and not probe:
        net = resolve(frontier.pop(0))
        if net in visited:
            continue
        visited.add(net)
        for inst, pin in loads.get(net, []):
            master = masters[inst]
            if is_scan_flop(master) and pin == 'CLK':
                probe = inst
                break
            # The final netlist leaves out pins with no net (clock tree
            # buffers with an open output among them).
            if is_buffer(master) and pin == 'A' and pins[inst].get('Y'):
                frontier.append(pins[inst]['Y'])
            elif master.startswith('ICG') and pin == 'CLK' and pins[inst].get('GCLK'):
                frontier.append(pins[inst]['GCLK'])

# Enough cycles for the longest chain, or for a broken one to take in every untraced flop
untraced = len(scan_flops) - sum(c['flops'] for c in chains)
bound = max([c['flops'] if c['status'] == 'complete' else c['flops'] + untraced for c in chains] + [1])
shift_cycles = bound + 120

with open(work + '/chains.json', 'w') as out:
    json.dump({'scan_flops': len(scan_flops), 'probe': probe, 'chains': chains,
               'shift_cycles': shift_cycles}, out, indent=1)
with open(work + '/scan_chains.svh', 'w') as out:
    out.write('localparam int SHIFT_CYCLES = %d;\n' % shift_cycles)
    if probe:
        separator = ' ' if probe.startswith('\\') else ''
        out.write('`define LINE_CLOCK_PIN dut.%s%s.CLK\n' % (probe, separator))
    else:
        out.write('`define LINE_CLOCK_PIN scan_en\n')
EOF

# Simulation
iverilog -g2012 -o "$WORK/scan_shift.vvp" -s scan_shift_tb -I "$WORK" \
  tests/scan/scan_shift_tb.sv tb/macros/*.sv "$netlist" "${cell_libraries[@]}" \
  > "$WORK/compile.log" 2>&1 || setup_failed "iverilog failed (see $WORK/compile.log)"
vvp -n "$WORK/scan_shift.vvp" > "$WORK/sim.log" 2>&1 || setup_failed "vvp failed (see $WORK/sim.log)"

# Judgement
python3 - "$WORK/chains.json" "$WORK/sim.log" <<'EOF'
import json
import re
import sys

trace = json.load(open(sys.argv[1]))
log = open(sys.argv[2]).read()
found = {int(c): (int(length), int(inverted))
         for c, length, inverted in re.findall(r'^CHAIN (\d+) length (\d+) inverted (\d+)', log, re.M)}
passed = 0
failed = 0


def report(ok, name, figure, reason=''):
    global passed, failed
    if ok:
        passed += 1
        print('PASS %s %s' % (name, figure))
    else:
        failed += 1
        print('FAIL %s %s %s' % (name, figure, reason))


for chain in trace['chains']:
    index = chain['chain']
    name = 'chain_%d' % index
    length, inverted = found.get(index, (0, 0))
    if chain['status'] == 'broken':
        report(False, name, length, 'traced %d flops back from scan_out[%d] to %s' % (chain['flops'], index, chain['end']))
    elif chain['contention']:
        report(False, name, length, 'scan_out[%d] is driven by both %s' % (index, chain['contention']))
    elif chain['status'] == 'crossed':
        report(False, name, length, 'scan_out[%d] traces back to %s' % (index, chain['end']))
    elif index not in found:
        report(False, name, '-', 'no result from the simulation')
    elif length == 0:
        report(False, name, 0, 'the shifted pattern never reached scan_out[%d] in %d cycles' % (index, trace['shift_cycles']))
    elif length != chain['flops']:
        report(False, name, length, 'the netlist has %d flops on this chain' % chain['flops'])
    elif inverted != chain['inverted']:
        report(False, name, length, 'scan_out is %s, the netlist says %s' % (
            'inverted' if inverted else 'not inverted', 'inverted' if chain['inverted'] else 'not inverted'))
    elif len(chain['domains']) != 1:
        report(False, name, length, 'flops from %d clock domains: %s' % (len(chain['domains']), ' '.join(chain['domains'])))
    else:
        report(True, name, length)

on_chains = sum(c['flops'] for c in trace['chains'] if c['status'] == 'complete')
report(on_chains == trace['scan_flops'], 'scan_flops', trace['scan_flops'],
       '%d scan flops are on no complete chain' % (trace['scan_flops'] - on_chains))

edges = re.search(r'^LINE_CLOCK edges (\d+) tclk (\d+)', log, re.M)
if not trace['probe']:
    report(False, 'line_clock_edges', '-', 'no scan flop found behind u_line_clock_ao')
elif not edges:
    report(False, 'line_clock_edges', '-', 'no edge count from the simulation')
else:
    line, tclk = int(edges.group(1)), int(edges.group(2))
    report(line == tclk and tclk > 0, 'line_clock_edges', line, 'tclk had %d rising edges' % tclk)

print('%d passed, %d failed' % (passed, failed))
sys.exit(1 if failed else 0)
EOF
