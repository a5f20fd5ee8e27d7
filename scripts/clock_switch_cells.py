#!/usr/bin/env python3
"""Cut the line clock switch out of the routed netlist, and bound its SDF.

Usage: scripts/clock_switch_cells.py cut NETLIST.v DESIGN.spef OUTPUT_FOLDER
       scripts/clock_switch_cells.py sdf SWITCH.sdf OUTPUT_PREFIX

The switch is every cell in the fan-in of u_line_clock_mux back to the block's
ports and to the rate register (sel_b). Every other cell on one of its nets is
kept as a load with only that pin connected, so that each net keeps its
routed load. Names are flattened to plain identifiers in both files.

Icarus reads no COND in SDF, so each arc is written once with the latest rise
and the earliest fall over its conditions (late_rise), and once the other way
round (late_fall). Between them they bound the high and low phases that the
state of the other AO222 inputs can give.
"""

import os
import re
import sys

SWITCH = 'u_line_clock_mux.'
PORTS = ['lclk_a', 'lclk_b', 'tclk', 'test_mode', 'lrst_n', 'hrst_n']
OUTPUT_PINS = {'Y', 'QN', 'Q', 'GCLK', 'CON', 'SN', 'H', 'L'}
SEQUENTIAL = re.compile(r'^(DFF|ASYNC|SDF|DHL|DLL|ICG|fake)')


def plain(name):
    return re.sub(r'[^A-Za-z0-9_]', '_', name.replace('\\', ''))


def fail(message):
    print(f'clock_switch_cells: {message}', file=sys.stderr)
    sys.exit(1)


def bound_sdf(sdf_path, prefix):
    text = open(sdf_path).read()
    text = re.sub(r'\s*\((VOLTAGE|PROCESS|TEMPERATURE) [^()]*\)', '', text)
    text = remove_blocks(text, '(TIMINGCHECK')
    value_re = re.compile(r'\(([^()]*)\)')
    path_re = re.compile(r'\((?:COND [^()]*(?:\([^()]*\)[^()]*)*\s*)?\(IOPATH\s+(\(\w+\s+\w+\)|\S+)\s+(\S+)\s+((?:\([^()]*\)\s*)+)\)\)?'
                         r'|\(IOPATH\s+(\(\w+\s+\w+\)|\S+)\s+(\S+)\s+((?:\([^()]*\)\s*)+)\)')

    # Icarus takes every value in ns whatever the TIMESCALE, so the values
    # are written in ns.
    scale = {'1ps': 1.0e-3, '1ns': 1.0}[re.search(r'\(TIMESCALE (\w+)\)', text).group(1)]
    text = re.sub(r'\(TIMESCALE \w+\)', '(TIMESCALE 1ns)', text)

    def latest(triple):
        numbers = [float(value) * scale for value in triple.split(':') if value.strip()]
        return max(numbers) if numbers else None

    for variant in ('late_rise', 'late_fall'):
        cells = []
        for cell in split_blocks(text, '(CELL'):
            arcs = {}
            order = []
            for match in path_re.finditer(cell):
                groups = match.groups()
                source, sink, values = groups[0:3] if groups[0] else groups[3:6]
                delays = [latest(value) for value in value_re.findall(values)]
                if len(delays) == 1:
                    delays = delays * 2
                if (source, sink) not in arcs:
                    arcs[(source, sink)] = ([], [])
                    order.append((source, sink))
                if delays[0] is not None:
                    arcs[(source, sink)][0].append(delays[0])
                if delays[1] is not None:
                    arcs[(source, sink)][1].append(delays[1])
            if not order:
                cells.append(cell)
                continue
            lines = []
            for source, sink in order:
                rises, falls = arcs[(source, sink)]
                rise = (max if variant == 'late_rise' else min)(rises)
                fall = (min if variant == 'late_rise' else max)(falls)
                lines.append(f'    (IOPATH {source} {sink} ({rise:.7f}:{rise:.7f}:{rise:.7f}) ({fall:.7f}:{fall:.7f}:{fall:.7f}))')
            head = cell[:cell.index('(ABSOLUTE') + len('(ABSOLUTE')]
            cells.append(head + '\n' + '\n'.join(lines) + '\n   )\n  )\n )')
        body = text[:text.index('(CELL')] + '\n '.join(cells) + '\n)\n'
        body = re.sub(r'\(INTERCONNECT (\S+) (\S+) \(([^()]*)\)(?: \(([^()]*)\))?\)',
                      lambda m: '(INTERCONNECT {} {} ({r:.7f}:{r:.7f}:{r:.7f}) ({f:.7f}:{f:.7f}:{f:.7f}))'.format(
                          m.group(1), m.group(2), r=latest(m.group(3)),
                          f=latest(m.group(4) if m.group(4) is not None else m.group(3))), body)
        open(f'{prefix}_{variant}.sdf', 'w').write(body)


def block_end(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == '(':
            depth += 1
        elif text[position] == ')':
            depth -= 1
            if depth == 0:
                return position + 1
    fail('unbalanced parentheses in SDF')


def remove_blocks(text, opening):
    while opening in text:
        start = text.index(opening)
        text = text[:start] + text[block_end(text, start):]
    return text


def split_blocks(text, opening):
    blocks = []
    start = text.find(opening)
    while start >= 0:
        end = block_end(text, start)
        blocks.append(text[start:end])
        start = text.find(opening, end)
    return blocks


if sys.argv[1] == 'sdf':
    bound_sdf(sys.argv[2], sys.argv[3])
    sys.exit(0)

netlist_path, spef_path, output = sys.argv[2:5]
os.makedirs(output, exist_ok=True)

# Netlist
text = open(netlist_path).read()
instance_re = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.M | re.S)
pin_re = re.compile(r'\.(\w+)\(\s*([^()]*?)\s*\)')
keywords = {'module', 'input', 'output', 'inout', 'wire', 'assign'}

masters = {}
pins = {}
driver = {}
loads = {}
for match in instance_re.finditer(text):
    master, name, body = match.groups()
    if master in keywords:
        continue
    name = name.lstrip('\\')
    masters[name] = master
    pins[name] = {}
    for pin, net in pin_re.findall(body):
        net = net.lstrip('\\').strip()
        if not net:
            continue
        pins[name][pin] = net
        if pin in OUTPUT_PINS:
            driver[net] = name
        else:
            loads.setdefault(net, []).append((name, pin))

ao = SWITCH + 'u_line_clock_ao'
if ao not in masters:
    fail(f'no {ao} in {netlist_path}')
lclk_net = pins[ao]['Y']
active_net = SWITCH + 'sync_stage_b[1]'
if active_net not in driver:
    fail(f'no driver of {active_net}')

# Fan-in of the switch
cone = {name for name in masters if name.startswith(SWITCH)}
cone.add(driver[active_net])
boundary = {}
ports_seen = set()
work = list(cone)
while work:
    name = work.pop()
    for pin, net in pins[name].items():
        if pin in OUTPUT_PINS:
            continue
        if net in PORTS:
            ports_seen.add(net)
            continue
        if net not in driver:
            fail(f'{name}/{pin} on {net} has no driver and is not a switch port')
        source = driver[net]
        if source in cone:
            continue
        if SEQUENTIAL.match(masters[source]) and not source.startswith(SWITCH):
            boundary[net] = source
            continue
        cone.add(source)
        work.append(source)

if len(boundary) != 1 or 'ln_rate_b' not in next(iter(boundary.values())):
    fail(f'expected the rate register alone at the boundary, found {sorted(boundary.values())}')
sel_net = next(iter(boundary))
register = boundary[sel_net]
sel_port = 'sel_b_n' if pins[register].get('QN') == sel_net else 'sel_b'
if ports_seen != set(PORTS):
    fail(f'switch reaches ports {sorted(ports_seen)}, expected {PORTS}')

# Nets and their loads
nets = set()
for name in cone:
    nets.update(pins[name].values())
extra_loads = set()
for net in nets:
    for name, _ in loads.get(net, []):
        if name not in cone:
            extra_loads.add(name)

renamed = {sel_net: sel_port, active_net: 'active_b', lclk_net: 'lclk'}
for port in PORTS:
    renamed[port] = port


def net_name(net):
    return renamed.get(net) or plain(net)


if len({net_name(net) for net in nets}) != len(nets):
    fail('two nets map to one plain name')

# Sub-netlist
lines = [f'module line_clock_mux_cells (lclk_a, lclk_b, tclk, test_mode, {sel_port}, lrst_n, hrst_n, lclk, active_b);']
lines += [f'  input {port};' for port in PORTS + [sel_port]]
lines += ['  output lclk;', '  output active_b;', '']
port_names = set(PORTS) | {sel_port, 'active_b', 'lclk'}
lines += [f'  wire {net_name(net)};' for net in sorted(nets) if net_name(net) not in port_names]
lines.append('')
for name in sorted(cone | extra_loads):
    connections = [(pin, net) for pin, net in pins[name].items() if net in nets]
    body = ', '.join(f'.{pin}({net_name(net)})' for pin, net in connections)
    lines.append(f'  {masters[name]} {plain(name)} ({body});')
lines += ['', 'endmodule', '']
open(os.path.join(output, 'switch_cells.v'), 'w').write('\n'.join(lines))

# Parasitics of the switch nets
# The rate register's net and active_b have their far ends outside the cut,
# so they are left without parasitics. Coupling to nets outside the cut is
# taken to ground, as STA does without crosstalk analysis.
wanted = {net for net in nets if net not in (sel_net, active_net)}
index_names = {}
header = []
ports = []
sections = []
state = 'header'
keep = False
node_re = re.compile(r'\*(\d+)(?::\S+)?')
with open(spef_path) as spef:
    for line in spef:
        stripped = line.strip()
        if stripped == '*NAME_MAP':
            state = 'map'
            continue
        if stripped == '*PORTS':
            state = 'ports'
            continue
        if stripped.startswith('*D_NET'):
            state = 'nets'
            index = stripped.split()[1][1:]
            keep = index_names.get(index, '').replace('\\', '') in wanted
            if keep:
                sections.append([line])
            continue
        if state == 'header':
            header.append(line)
        elif state == 'map':
            if stripped:
                index, name = stripped.split(None, 1)
                index_names[index[1:]] = name
        elif state == 'ports':
            if stripped and stripped.split()[0] in PORTS:
                ports.append(line)
        elif keep:
            sections[-1].append(line)
            if stripped == '*END':
                keep = False

found = {index_names[s[0].split()[1][1:]].replace('\\', '') for s in sections}
if found != wanted:
    fail(f'{len(wanted - found)} switch nets have no parasitics, for example {sorted(wanted - found)[:3]}')

used = set()
body = []
for section in sections:
    net_index = section[0].split()[1][1:]
    part = None
    own_pins = {line.split()[1] for line in section if line.startswith(('*I ', '*P '))}
    for line in section:
        fields = line.split()
        if line.startswith('*CAP'):
            part = 'cap'
        elif line.startswith('*RES'):
            part = 'res'
        elif part == 'cap' and len(fields) == 4:
            own = [node for node in fields[1:3] if node in own_pins or node.startswith(f'*{net_index}:')]
            line = f'{fields[0]} {own[0]} {fields[3]}\n'
        body.append(line)
        for node in node_re.finditer(line):
            used.add(node.group(1))

with open(os.path.join(output, 'switch_cells.spef'), 'w') as out:
    out.writelines(line.replace('"jabiru_gmp"', '"line_clock_mux_cells"') for line in header)
    out.write('*NAME_MAP\n')
    for index in sorted(used, key=int):
        name = index_names[index].replace('\\', '')
        out.write(f'*{index} {net_name(name) if name in nets else plain(name)}\n')
    out.write('\n*PORTS\n')
    out.writelines(ports)
    out.write('\n')
    out.writelines(body)

# Wrapper with the ports of line_clock_mux, annotated from SDF_FILE
select = '~sel_b' if sel_port == 'sel_b_n' else 'sel_b'
wrapper = f'''`timescale 1ns/1fs
module line_clock_mux (
  input  lclk_a,
  input  lclk_b,
  input  tclk,
  input  test_mode,
  input  sel_b,
  input  lrst_n,
  input  hrst_n,
  output lclk,
  output active_b
);

  line_clock_mux_cells cells (
    .lclk_a    (lclk_a),
    .lclk_b    (lclk_b),
    .tclk      (tclk),
    .test_mode (test_mode),
    .{sel_port:<9} ({select}),
    .lrst_n    (lrst_n),
    .hrst_n    (hrst_n),
    .lclk      (lclk),
    .active_b  (active_b)
  );

  initial
    $sdf_annotate("SDF_FILE", cells);

endmodule
'''
open(os.path.join(output, 'line_clock_mux.v'), 'w').write(wrapper)

print(f'{len(cone)} switch cells, {len(extra_loads)} loads kept on their nets, {len(wanted)} nets with parasitics, '
      f'{sel_port} from {plain(register)}')
