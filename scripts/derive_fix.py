#!/usr/bin/env python3
"""Derive the PAUSE fix from the synthesized netlists of the released and the
patched RTL, map it onto the spare pool of the ECO database, and write the fix
file that the metal-only fix stage reads.

The netlists are simulated with random words, 2,048 cases a run, with every
register, port and macro output drawn once by name and shared by the three
netlists. A net of the ECO database is taken for a function of the patched
netlist only where the two agree in every case. The equivalence of the fixed
layout with the patched RTL is proved afterwards by the sign-off command and
by the project's own equivalence check; this script only finds the points."""
import argparse
import math
import random
import re
import sys

WIDTH = 2048
MASK = (1 << WIDTH) - 1
OUTPUT_PINS = {'Y', 'X', 'Q', 'Q_N', 'L_HI', 'L_LO', 'GCLK'}
FLOPS = re.compile(r'sg13g2_(s?dfrbpq?|dfrbp)_\d')
REGISTER = re.compile(r'\\?(.*?)\$_DFFE?_PN([01])')

# the patch's registers and nets, by their RTL names
PAUSE = 'u_ring_node.cfg_pause'
READ_BIT = 'u_ring_node.data[16]'
ISSUE_OK = 'g_lane[{lane}].g_active.u_lane.control_11[0]'
TEST_MODE = 'test_mode'
OFFSET = 'u_ring_node.offset[{bit}]'


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', text, re.S | re.M):
        master, name, body = match.groups()
        pins = {}
        for pin in re.finditer(r'\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)', body):
            pins[pin.group(1)] = pin.group(2).strip()
        cells[name.lstrip('\\')] = (master, pins)
    return cells


def read_functions(liberty):
    text = open(liberty).read()
    functions = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text):
        end = text.find('\n  cell (', match.end())
        body = text[match.end():end if end > 0 else len(text)]
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*?)function\s*:\s*"([^"]+)"', body, re.S):
            if re.search(r'\b[a-z]', pin.group(3)):
                continue
            expression = pin.group(3).replace('!', '~').replace('*', '&').replace('+', '|')
            expression = re.sub(r'\b([A-Z][A-Z0-9_]*)\b', r'v["\1"]', expression)
            functions.setdefault(match.group(1), {})[pin.group(1)] = compile(expression, pin.group(3), 'eval')
    return functions


class Netlist:
    def __init__(self, path, functions, draw):
        self.cells = read_netlist(path)
        self.functions = functions
        self.draw = draw
        self.driver = {}
        self.loads = {}
        self.registers = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in OUTPUT_PINS or pin.startswith('A_DOUT'):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            match = REGISTER.match(name)
            if FLOPS.match(master) and match:
                self.registers[match.group(1)] = (name, match.group(2) == '1')
        self.values = {}

    def register_value(self, register):
        return self.draw(('register', register))

    def set_register(self, register, value):
        self.overrides[register] = value

    def run(self, overrides=None, ports=None):
        self.overrides = overrides or {}
        self.values = dict(ports or {})
        for register, (name, inverted) in self.registers.items():
            value = self.overrides.get(register, self.register_value(register))
            self.values[self.cells[name][1]['Q']] = (~value & MASK) if inverted else value

    def net(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            if top in ("1'b0", "1'h0"):
                self.values[top] = 0
                stack.pop()
                continue
            if top in ("1'b1", "1'h1"):
                self.values[top] = MASK
                stack.pop()
                continue
            source = self.driver.get(top)
            if source is None:
                self.values[top] = self.draw(('port', top))
                stack.pop()
                continue
            name, pin = source
            master, pins = self.cells[name]
            if master not in self.functions or pin not in self.functions[master] or FLOPS.match(master):
                self.values[top] = self.draw(('macro', name, pin))
                stack.pop()
                continue
            inputs = [pins[p] for p in pins if p not in OUTPUT_PINS and pins[p]]
            missing = [n for n in inputs if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            v = {p: self.values[pins[p]] for p in pins if p not in OUTPUT_PINS and pins[p]}
            self.values[top] = eval(self.functions[master][pin], {}, {'v': v}) & MASK
            stack.pop()
        return self.values[net]

    def next_state(self, register):
        name, inverted = self.registers[register]
        value = self.net(self.cells[name][1]['D'])
        return (~value & MASK) if inverted else value

    def q_net(self, register):
        return self.cells[self.registers[register][0]][1]['Q']


def make_draw(seed):
    generator = random.Random(seed)
    drawn = {}

    def draw(key):
        if key not in drawn:
            if key[0] == 'register' and re.fullmatch(r'u_ring_node\.offset\[\d+\]', key[1]):
                value = MASK
                for _ in range(4):
                    value &= generator.getrandbits(WIDTH)
            else:
                value = generator.getrandbits(WIDTH)
            drawn[key] = value
        return drawn[key]
    return draw


def read_places(def_path):
    places = {}
    for line in open(def_path):
        match = re.match(r'\s*- (\S+) (\S+)\s.*?\( (-?\d+) (-?\d+) \)', line)
        if match:
            places[match.group(1).replace('\\', '')] = (match.group(2), int(match.group(3)) / 1000, int(match.group(4)) / 1000)
    return places


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--released', required=True, help='synthesized netlist of the released RTL')
    parser.add_argument('--patched', required=True, help='synthesized netlist of the patched RTL')
    parser.add_argument('--eco', required=True, help='netlist of the ECO database')
    parser.add_argument('--def', dest='def_path', required=True, help='DEF of the ECO database')
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--prefix', default='spare_')
    parser.add_argument('--fanout', type=int, default=8)
    parser.add_argument('--repeat-um', type=float, default=400.0)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    draw = make_draw(1)
    released = Netlist(args.released, functions, draw)
    patched = Netlist(args.patched, functions, draw)
    eco = Netlist(args.eco, functions, draw)
    failures = []

    # difference of the synthesized netlists
    added = sorted(set(patched.registers) - set(released.registers))
    removed = sorted(set(released.registers) - set(patched.registers))
    print(f'registers added: {added}')
    print(f'registers removed: {removed}')
    if added != [PAUSE] or removed:
        print(f'FAIL expected exactly one added register, {PAUSE}, and none removed')
        return 1

    functional = {TEST_MODE: 0}
    changed = []
    for pause in (0, MASK):
        released.run(ports=functional)
        patched.run({PAUSE: pause}, ports=functional)
        for register in sorted(released.registers):
            if register in patched.registers and released.next_state(register) != patched.next_state(register):
                if pause == 0:
                    failures.append(f'{register} differs with PAUSE at 0')
                elif register not in changed:
                    changed.append(register)
    print(f'next state changed with PAUSE at 1: {len(changed)} registers')

    # In test mode PAUSE holds no request, and only its read-back remains.
    released.run(ports={TEST_MODE: MASK})
    patched.run({PAUSE: MASK}, ports={TEST_MODE: MASK})
    for register in changed:
        if register != READ_BIT and released.next_state(register) != patched.next_state(register):
            failures.append(f'{register} differs with PAUSE at 1 in test mode')
    for register in changed:
        print(f'  {register}')

    # the new register's load enable and the read-back select, as functions
    # of the patched netlist, found among the ECO database's nets
    patched.run({PAUSE: 0, READ_BIT: MASK})
    enable = patched.next_state(PAUSE)
    patched.run({PAUSE: 0, READ_BIT: 0})
    if patched.next_state(PAUSE) != 0:
        failures.append('PAUSE loads something other than data[16]')
    patched.run({PAUSE: MASK}, ports=functional)
    with_pause = patched.next_state(READ_BIT)
    released.run(ports=functional)
    without = released.next_state(READ_BIT)
    select = with_pause & ~without & MASK
    if without & ~with_pause & MASK:
        failures.append('PAUSE clears a bit of data[16] that the released RTL sets')

    eco.run(ports=functional)
    by_value = {}
    for net in list(eco.driver):
        master = eco.cells[eco.driver[net][0]][0]
        if FLOPS.match(master) or master.startswith('RM_'):
            continue
        by_value.setdefault(eco.net(net), []).append(net)
    enable_nets = by_value.get(enable, [])
    select_nets = by_value.get(select, [])
    print(f'THRESHOLD write enable: {enable_nets}')
    print(f'THRESHOLD read select: {select_nets}')

    # gating issue_ok_11 of both lanes gives the patched next state of every
    # other changed register
    issue_ok = [ISSUE_OK.format(lane=lane) for lane in (0, 1)]
    released.run({register: 0 for register in issue_ok}, ports=functional)
    gated = {register: released.next_state(register) for register in changed if register != READ_BIT}
    patched.run({PAUSE: MASK}, ports=functional)
    for register, value in gated.items():
        if patched.next_state(register) != value:
            failures.append(f'issue_ok_11 held low does not give the patched next state of {register}')
    print(f'issue_ok_11 held low gives the patched next state of {len(gated)} registers')

    # placement of the patch
    places = read_places(args.def_path)

    def place(instance):
        entry = places.get(instance)
        if entry is None:
            failures.append(f'no place for {instance}')
            return (0.0, 0.0)
        return entry[1:]

    clusters = {}
    for name, (master, x, y) in places.items():
        match = re.match(re.escape(args.prefix) + r'(\d+)_(\w+?)_(\d+)$', name)
        if match:
            clusters.setdefault(int(match.group(1)), {})[name] = (master, x, y)

    def spare(cluster, kind, taken):
        for name in sorted(clusters[cluster]):
            if clusters[cluster][name][0] == 'sg13g2_' + kind and name not in taken:
                taken.add(name)
                return name
        return None

    def nearest_cluster(point, kind, taken):
        ranked = sorted(clusters, key=lambda c: min(distance(point, v[1:]) for v in clusters[c].values()))
        for cluster in ranked:
            if any(v[0] == 'sg13g2_' + kind and n not in taken for n, v in clusters[cluster].items()):
                return cluster
        return None

    def pick_net(candidates, point):
        usable = [n for n in candidates if len(eco.loads.get(n, [])) < args.fanout]
        if not usable:
            failures.append(f'no net with room for one more load among {candidates}')
            return None
        return min(usable, key=lambda n: distance(place(eco.driver[n][0]), point)).lstrip('\\')

    def nearest_leaf(pattern, point):
        found = [(distance(place(eco.driver[n][0]), point), n) for n in eco.driver
                 if re.fullmatch(pattern, n) and len(eco.loads.get(n, [])) < args.fanout]
        if not found:
            failures.append(f'no net {pattern} with room for one more load')
            return None
        return min(found)[1]

    taken = set()
    read_flop = eco.registers[READ_BIT][0]
    ring_point = place(read_flop)
    ring_cluster = nearest_cluster(ring_point, 'dfrbp_2', taken)
    flop = spare(ring_cluster, 'dfrbp_2', taken)
    mux = spare(ring_cluster, 'mux2_2', taken)
    read_gate = spare(ring_cluster, 'a21o_2', taken)
    port_buffer = spare(ring_cluster, 'buf_4', taken)
    test_gate = spare(ring_cluster, 'nor2_2', taken)
    test_inverter = spare(ring_cluster, 'inv_2', taken)
    flop_point = clusters[ring_cluster][flop][1:]
    clock = nearest_leaf(r'clknet_leaf_\d+_clk', flop_point)
    reset = nearest_leaf(r'reset_\d+_net', flop_point)
    enable_net = pick_net(enable_nets, flop_point)
    select_net = pick_net(select_nets, flop_point)
    read_d = eco.cells[read_flop][1]['D'].lstrip('\\')

    lines = ['# PAUSE register, beside the ring node',
             f'fix_connect {flop} CLK {clock}',
             f'fix_connect {flop} RESET_B {reset}',
             f'fix_connect {flop} D pause_next',
             f'fix_connect {flop} Q pause',
             f'fix_connect {flop} Q_N pause_n',
             '',
             '# loaded with write-data bit 16 when THRESHOLD is written',
             f'fix_connect {mux} S {enable_net}',
             f'fix_connect {mux} A0 pause',
             f'fix_connect {mux} A1 {{{eco.q_net(READ_BIT).lstrip(chr(92))}}}',
             f'fix_connect {mux} X pause_next',
             '',
             '# read back as bit 16 of THRESHOLD',
             f'fix_connect {read_gate} A1 {select_net}',
             f'fix_connect {read_gate} A2 pause',
             f'fix_connect {read_gate} B1 {read_d}',
             f'fix_connect {read_gate} X pause_read',
             f'fix_connect {{{read_flop}}} D pause_read',
             '',
             '# PAUSE holds no request in test mode',
             f'fix_connect {port_buffer} A {TEST_MODE}',
             f'fix_connect {port_buffer} X test_mode_buffered',
             f'fix_connect {test_gate} A pause_n',
             f'fix_connect {test_gate} B test_mode_buffered',
             f'fix_connect {test_gate} Y pause_issue',
             f'fix_connect {test_inverter} A pause_issue',
             f'fix_connect {test_inverter} Y pause_issue_n']

    # issue_ok_11 of each lane, held low while paused at its one logic load
    gates = []
    for lane, register in enumerate(issue_ok):
        q = eco.q_net(register)
        logic = [(cell, pin) for cell, pin in eco.loads.get(q, [])
                 if pin != 'SCD' and not eco.cells[cell][0].startswith(('sg13g2_buf', 'sg13g2_dlygate'))]
        others = [(cell, pin) for cell, pin in eco.loads.get(q, []) if (cell, pin) not in logic]
        for cell, pin in others:
            if pin != 'SCD' and not eco.cells[cell][0].startswith(('sg13g2_buf', 'sg13g2_dlygate')):
                failures.append(f'{register} drives {cell}/{pin}')
        if len(logic) != 1:
            failures.append(f'{register} has {len(logic)} logic loads, not one')
            continue
        cell, pin = logic[0]
        point = place(cell)
        cluster = nearest_cluster(point, 'a21o_2', taken)
        gates.append((distance(flop_point, point), lane, q, cell, pin, cluster, spare(cluster, 'a21o_2', taken)))
    gates.sort()
    lines += ['', '# issue_ok_11 of each lane held low while paused']
    source = 'pause_issue_n'
    for index, (reach, lane, q, cell, pin, cluster, gate) in enumerate(gates):
        if index > 0 and reach - gates[0][0] > args.repeat_um and source == 'pause_issue_n':
            repeater = spare(gates[0][5], 'buf_4', taken)
            lines += [f'fix_connect {repeater} A pause_issue_n', f'fix_connect {repeater} X pause_issue_far']
            source = 'pause_issue_far'
        lines += [f'fix_connect {gate} A1 {{{q.lstrip(chr(92))}}}',
                  f'fix_connect {gate} A2 {source}',
                  f'fix_connect {gate} X issue_ok_{lane}_paused',
                  f'fix_connect {{{cell}}} {pin} issue_ok_{lane}_paused']
        print(f'lane {lane}: {q} gated at {cell}/{pin}, {gate} in cluster {cluster}, {reach:.0f} um from the PAUSE register')

    print(f'PAUSE register {flop} in cluster {ring_cluster}, clock {clock}, reset {reset}')
    print(f'spares taken: {len(taken)}: {" ".join(sorted(taken))}')
    if failures:
        for failure in failures:
            print(f'FAIL {failure}')
        return 1
    with open(args.out, 'w') as stream:
        stream.write('# written by scripts/derive_fix.py from the synthesized netlists of the released and the\n')
        stream.write('# patched RTL and the ECO database of release 1.2\n')
        stream.write('\n'.join(lines) + '\n')
    print(f'wrote {args.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
