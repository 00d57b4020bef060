#!/usr/bin/env python3
"""Maps the gates of a metal-only change onto free spare cells of a routed layout."""

import argparse
import gzip
import math
import os
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(200000)


# LIBERTY FUNCTIONS

def read_liberty(lib_dir):
    cells = {}
    paths = [os.path.join(lib_dir, name) for name in sorted(os.listdir(lib_dir))]
    paths = [p for p in paths if re.search(r'asap7sc7p5t_.*_(L|R|SL)VT_SS_.*\.lib(\.gz)?$', p)]
    if not paths:
        sys.exit(f'ECO MAP FAIL: no slow Liberty in {lib_dir}')
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            body = text[match.end():block_end(text, match.end())]
            sequential = bool(re.search(r'\n\s*(ff|latch|clock_gating_integrated_cell|statetable)\s*[(:]', body))
            inputs, outputs = [], {}
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                pin_body = body[pin.end():block_end(body, pin.end())]
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', pin_body)
                if direction and direction.group(1) == 'input':
                    inputs.append(pin.group(1))
                elif direction and direction.group(1) == 'output':
                    outputs[pin.group(1)] = function.group(1) if function else None
            cells[match.group(1)] = (inputs, outputs, sequential)
    return cells


def block_end(text, start):
    depth = 1
    index = start
    while depth:
        char = text[index]
        if char == '{':
            depth += 1
        elif char == '}':
            depth -= 1
        index += 1
    return index


def python_expression(function):
    return function.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')


# DEF

def read_def(path):
    components = {}
    nets = {}
    units = 1000
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith('UNITS DISTANCE MICRONS'):
                units = int(text.split()[3])
            if text.startswith('COMPONENTS '):
                section = 'components'
                continue
            if text.startswith('NETS ') or text.startswith('SPECIALNETS '):
                section = 'nets' if text.startswith('NETS ') else 'special'
                continue
            if text.startswith('END '):
                section = None
                continue
            if section == 'components' and text.startswith('- '):
                fields = text.split()
                place = re.search(r'\+ (PLACED|FIXED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \) (\w+)', text)
                location = (int(place.group(2)) / units, int(place.group(3)) / units) if place else None
                components[fields[1]] = (fields[2], location)
            elif section == 'nets':
                if text.startswith('- '):
                    current = text.split()[1]
                    nets[current] = []
                    text = text[2 + len(current) + 1:]
                if current is not None and not text.startswith('+') and 'ROUTED' not in text and 'NEW' not in text:
                    for instance, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', text):
                        nets[current].append((instance, pin))
                if text.endswith(';'):
                    current = None
    return components, nets, units


# NETLIST

class Netlist:
    def __init__(self, components, nets, cells):
        self.components = components
        self.cells = cells
        self.pins = defaultdict(dict)
        self.net_pins = nets
        self.driver = {}
        for net, connections in nets.items():
            for instance, pin in connections:
                if instance == 'PIN':
                    continue
                self.pins[instance][pin] = net
                master = components.get(instance, (None, None))[0]
                info = cells.get(master)
                if info and pin in info[1]:
                    self.driver[net] = (instance, pin)

    def location(self, instance):
        return self.components[instance][1]

    def master(self, instance):
        return self.components[instance][0]


class Simulation:
    """Bit-parallel evaluation of the combinational logic, with every register,
    macro output and port a free variable unless fixed."""

    def __init__(self, netlist, width, fixed, seed=1):
        self.netlist = netlist
        self.mask = (1 << width) - 1
        self.width = width
        self.fixed = fixed
        self.random = random.Random(seed)
        self.values = {}

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net in self.fixed:
            self.values[net] = self.fixed[net] & self.mask
            return self.values[net]
        source = self.netlist.driver.get(net)
        if source is None:
            self.values[net] = self.random.getrandbits(self.width)
            return self.values[net]
        instance, pin = source
        inputs, outputs, sequential = self.netlist.cells[self.netlist.master(instance)]
        function = outputs[pin]
        if sequential or function is None:
            self.values[net] = self.random.getrandbits(self.width)
            return self.values[net]
        if function.strip() in ('0', '1'):
            self.values[net] = self.mask if function.strip() == '1' else 0
            return self.values[net]
        pins = self.netlist.pins[instance]
        environment = {name: (self.value(pins[name]) if name in pins else 0) for name in inputs}
        self.values[net] = eval(python_expression(function), {}, environment) & self.mask
        return self.values[net]


# SYNTHESIZED MODULE
# Internal nets of the register bank are found by their logic function in the
# synthesized module, whose ports carry the bank's own names, and then in the
# routed layout through the pin of the cell that drives them.

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|[\w$\[\]\.]+)\s*\((.*?)\);', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)')


def read_module(path, name):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r'\nmodule ' + re.escape(name) + r'\(.*?\nendmodule', text, re.S)
    if not match:
        sys.exit(f'ECO MAP FAIL: module {name} not in {path}')
    components, nets = {}, defaultdict(list)
    for instance in INSTANCE.finditer(match.group(0)):
        master, instance_name, body = instance.groups()
        if master in ('module', 'input', 'output', 'wire', 'assign', 'inout'):
            continue
        instance_name = instance_name.lstrip('\\')
        components[instance_name] = (master, None)
        for pin, net in CONNECTION.findall(body):
            if net:
                nets[net.lstrip('\\').strip()].append((instance_name, pin))
    return components, dict(nets)


def request_vectors(width, seed):
    """Column values of the bank's request inputs: most vectors address a
    lane's registers, many of them LANE_STATUS."""
    generator = random.Random(seed)
    columns = defaultdict(int)
    for bit in range(width):
        address = generator.getrandbits(12)
        if generator.random() < 0.7:
            offset = 0x0C if generator.random() < 0.6 else generator.choice([0x00, 0x04, 0x08, 0x10, 0x14, 0x18, 0x1C])
            address = 0x100 | (generator.getrandbits(3) << 5) | offset
            if generator.random() < 0.1:
                address |= generator.getrandbits(2)
        values = {f'request_address[{k}]': (address >> k) & 1 for k in range(12)}
        values.update({f'request_data[{k}]': generator.getrandbits(1) for k in range(32)})
        values.update({f'request_strobe[{k}]': int(generator.random() < 0.7) for k in range(4)})
        values['request_valid'] = int(generator.random() < 0.8)
        values['request_write'] = int(generator.random() < 0.5)
        for name, value in values.items():
            if value:
                columns[name] |= 1 << bit
        for name in values:
            columns.setdefault(name, 0)
    return dict(columns)


def wanted_functions(value, mask):
    """The signals that the change reads, as functions of the bank's inputs."""
    address = [value(f'request_address[{k}]') for k in range(12)]
    invert = lambda x: ~x & mask
    lane_space = invert(address[11]) & invert(address[10]) & invert(address[9]) & address[8]
    status_offset = invert(address[4]) & address[3] & address[2] & invert(address[1]) & invert(address[0])
    write = value('request_valid') & value('request_write')
    functions = {'lane_space_n': invert(lane_space), 'status_offset_n': invert(status_offset)}
    for k in range(3):
        functions[f'index_n[{k}]'] = invert(address[5 + k])
    for lane in range(8):
        select = mask
        for k in range(3):
            select &= address[5 + k] if (lane >> k) & 1 else invert(address[5 + k])
        functions[f'lane_write[{lane}]'] = write & lane_space & select
    return functions


def def_name(prefix, name):
    return prefix + name.replace('[', '\\[').replace(']', '\\]')


def resolve_signals(synth_path, module, prefix, layout, cells, width, seed, home):
    """Layout nets for every signal of the change, with how each was found."""
    components, nets = read_module(synth_path, module)
    synthesized = Netlist(components, nets, cells)
    fixed = request_vectors(width, seed)
    fixed['scan_en'] = 0
    simulation = Simulation(synthesized, width, fixed, seed)
    mask = simulation.mask
    for net in nets:
        simulation.value(net)
    by_value = defaultdict(list)
    for net, value in simulation.values.items():
        if net in synthesized.driver:
            by_value[value].append(net)

    signals = {}

    def layout_net(instance, pin, what):
        name = def_name(prefix, instance)
        net = layout.pins.get(name, {}).get(pin)
        if net is None:
            sys.exit(f'ECO MAP FAIL: {what}: pin {name}/{pin} not in the layout')
        return net

    # Signals found by their function, through the cell that drives them
    wanted = wanted_functions(simulation.value, mask)
    sync = [name for name in components if name.startswith('u_reset_sync.sync_second') and 'DFF' in components[name][0]]
    if len(sync) != 1:
        sys.exit('ECO MAP FAIL: the bank reset synchronizer is not one register')
    sync_output = synthesized.pins[sync[0]]['QN']
    reset_n = (~simulation.value(sync_output) | simulation.value('test_mode')) & mask
    wanted['reset_n'] = reset_n
    wanted['reset'] = ~reset_n & mask
    for signal, value in wanted.items():
        if value in (0, mask):
            sys.exit(f'ECO MAP FAIL: {signal} is constant over the vectors')
        candidates = sorted(by_value.get(value, []))
        if not candidates:
            sys.exit(f'ECO MAP FAIL: no net of the bank computes {signal}')
        # Of the nets that compute it, the one driven nearest to the change
        def driver_distance(candidate):
            instance, pin = synthesized.driver[candidate]
            name = def_name(prefix, instance)
            if name not in layout.components or layout.location(name) is None:
                return math.inf
            return distance(layout.location(name), home)

        net = min(candidates, key=lambda candidate: (driver_distance(candidate), candidate))
        instance, pin = synthesized.driver[net]
        signals[signal] = (layout_net(instance, pin, signal), f'function, {module} net {net}')

    # Inputs of the bank, through a cell that reads them
    ports = {'request_write': 'request_write', 'request_strobe': 'request_strobe[0]', 'request_bit': 'request_data[3]'}
    ports.update({f'index[{k}]': f'request_address[{5 + k}]' for k in range(3)})
    for signal, port in ports.items():
        loads = sorted(nets.get(port, []))
        if not loads:
            sys.exit(f'ECO MAP FAIL: bank input {port} has no load')
        instance, pin = loads[0]
        signals[signal] = (layout_net(instance, pin, signal), f'input {port}, read by {instance}/{pin}')

    # Registers, by name
    for lane in range(8):
        register = f'copy_locked[{lane}]$_DFF_P_'
        signals[f'clock_leaf[{lane}]'] = (layout_net(register, 'CLK', 'clock'), f'clock of {register}')
        signals[f'copy_locked_n[{lane}]'] = (layout_net(register, 'QN', 'copy'), f'output of {register}')
        signals[f'status_locked[{lane}]'] = (layout_net(register, 'D', 'status'), f'input of {register}')
    response = def_name(prefix, 'response_data[3]$_SDFF_PP0_')
    next_net = layout.pins.get(response, {}).get('D')
    if next_net is None:
        sys.exit('ECO MAP FAIL: response_data[3] has no input in the layout')
    driver = layout.driver.get(next_net)
    if driver is None or not layout.master(driver[0]).startswith('INV'):
        sys.exit('ECO MAP FAIL: response_data[3] is not driven by an inverter in the layout')
    signals['read_bit_n'] = (layout.pins[driver[0]]['A'], f'input of {driver[0]}, which drives response_data[3]')
    return signals, response


# SPARES

def read_spares(path, layout):
    groups = {}
    cells = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == 'group':
                groups[fields[1]] = fields[2]
            elif fields[0] == 'cell':
                cells.append((fields[2], fields[1], fields[3]))
    free = []
    for name, group, master in cells:
        if name not in layout.components:
            sys.exit(f'ECO MAP FAIL: spare {name} not in the layout')
        if layout.master(name) != master:
            sys.exit(f'ECO MAP FAIL: spare {name} is {layout.master(name)}, recorded as {master}')
        inputs, outputs, _ = layout.cells[master]
        pins = layout.pins.get(name, {})
        tie = f'{group}_low'
        if all(pins.get(pin) == tie for pin in inputs) and all(len(layout.net_pins.get(pins.get(pin), [])) <= 1
                                                               for pin in outputs if pin in pins):
            free.append((name, group, master))
    return groups, free


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def centroid(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# Cells that can stand in for a gate of the change, with the pins that take
# its inputs; every other input stays on the group's tie cell, which is low.
STAND_INS = {
    'NAND2x1_ASAP7_75t_R': [('AOI21x1_ASAP7_75t_R', {'A': 'A1', 'B': 'A2', 'Y': 'Y'}),
                            ('OAI21x1_ASAP7_75t_R', {'A': 'A1', 'B': 'B', 'Y': 'Y'}),
                            ('AOI22x1_ASAP7_75t_R', {'A': 'A1', 'B': 'A2', 'Y': 'Y'}),
                            ('OAI22x1_ASAP7_75t_R', {'A': 'A1', 'B': 'B1', 'Y': 'Y'})],
    'INVx2_ASAP7_75t_R': [('XNOR2x1_ASAP7_75t_R', {'A': 'A', 'Y': 'Y'}),
                          ('NOR2x1_ASAP7_75t_R', {'A': 'A', 'Y': 'Y'})],
    'BUFx2_ASAP7_75t_R': [('XOR2x1_ASAP7_75t_R', {'A': 'A', 'Y': 'Y'})],
}


def assign(patch, signals, layout, free, groups, home, lane_slacks, no_stand_in=(), rounds=4, home_weight=2.0):
    """Each lane's cells take one group, the nearest that holds them all. The
    other cells take the nearest free spare of their kind, or of a kind that
    can stand in, to the drivers of the bank signals that they read, to the
    cells that they join and to the change's home beside the bank's status
    registers, so that the read path stays short."""
    instances = sorted(patch.components)
    spare_place = {name: layout.location(name) for name, _, _ in free}
    spare_group = {name: group for name, group, _ in free}
    pool = defaultdict(list)
    for name, group, master in free:
        pool[master].append(name)
    fixed_anchor = {}
    for instance in instances:
        points = []
        for pin, net in patch.pins[instance].items():
            if net in signals and not net.startswith('clock_leaf'):
                driver = layout.driver.get(signals[net][0])
                if driver:
                    points.append(layout.location(driver[0]))
        fixed_anchor[instance] = points
    neighbours = defaultdict(set)
    for net, connections in patch.net_pins.items():
        if net in signals:
            continue
        members = {instance for instance, _ in connections}
        for instance in members:
            neighbours[instance] |= members - {instance}
    chosen = {}
    pin_map = {}

    def target(instance):
        points = list(fixed_anchor[instance]) + [spare_place[chosen[n]] for n in neighbours[instance] if n in chosen]
        x = sum(p[0] for p in points) + home_weight * home[0]
        y = sum(p[1] for p in points) + home_weight * home[1]
        return (x / (len(points) + home_weight), y / (len(points) + home_weight))

    clusters = defaultdict(list)
    for instance in instances:
        match = re.match(r'^(g_pair\[\d+\])\.', instance)
        if match:
            clusters[match.group(1)].append(instance)
    shared = [instance for instance in instances if not any(instance in members for members in clusters.values())]

    group_place = defaultdict(list)
    for name, group, master in free:
        group_place[group].append(spare_place[name])
    group_place = {group: centroid(points) for group, points in group_place.items()}

    # Each pair of lanes first, in the nearest group that holds all its
    # cells, the pair with the least setup slack at a status copy first, so
    # that the bank's own nets, which the lanes read, stay short.
    def lane_slack(cluster):
        pair = int(re.search(r'\d+', cluster).group())
        return min(lane_slacks[2 * pair], lane_slacks[2 * pair + 1])

    for cluster in sorted(clusters, key=lambda c: (lane_slack(c), c)):
        members = clusters[cluster]
        needs = defaultdict(int)
        for instance in members:
            needs[patch.master(instance)] += 1
        points = [p for instance in members for p in fixed_anchor[instance]]
        anchor = centroid(points) if points else home
        fitting = [group for group in group_place
                   if all(sum(1 for spare in pool.get(master, []) if spare_group[spare] == group) >= count
                          for master, count in needs.items())]
        if not fitting:
            sys.exit(f'ECO MAP FAIL: no spare group left holds the cells of {cluster}')
        group = min(fitting, key=lambda g: (distance(group_place[g], anchor), g))
        for instance in members:
            master = patch.master(instance)
            spare = min(spare for spare in pool[master] if spare_group[spare] == group)
            pool[master].remove(spare)
            chosen[instance] = spare
            pin_map[instance] = {pin: pin for pin in patch.pins[instance]}

    # Then the shared cells: the read mux, its selects, the clear decode and
    # the buffers. They take the fewest of the remaining groups nearest to
    # home that hold them all, so that the late request signals cross short
    # wires.
    bank_fed = set()
    for instance in shared:
        inputs = [net for pin, net in patch.pins[instance].items() if pin in layout.cells[patch.master(instance)][0]]
        if inputs and fixed_anchor[instance] and 'reset_n' in inputs and all(net in signals for net in inputs):
            bank_fed.add(instance)

    def place_shared(allowed):
        trial = {}
        trial_pins = {}
        taken = set()
        for round_index in range(rounds):
            order = sorted(shared, key=lambda i: (-len(fixed_anchor[i]), i)) if round_index == 0 else shared
            for instance in order:
                master = patch.master(instance)
                taken.discard(trial.pop(instance, None))
                kinds = [(master, None)]
                if not any(re.fullmatch(pattern, instance) for pattern in no_stand_in):
                    kinds += STAND_INS.get(master, [])
                options = [(spare, pins or {pin: pin for pin in patch.pins[instance]})
                           for kind, pins in kinds for spare in pool.get(kind, [])
                           if spare_group[spare] in allowed and spare not in taken]
                if not options:
                    return None, None
                # A cell that reads the bank's reset, and nothing of the change,
                # stays beside the reset's driver: the reset net already spans
                # the bank, and four far branches on it break its slew.
                if instance in bank_fed:
                    x, y = centroid(fixed_anchor[instance])
                else:
                    points = list(fixed_anchor[instance]) + [spare_place[trial[n]] for n in neighbours[instance] if n in trial]
                    x = (sum(p[0] for p in points) + home_weight * home[0]) / (len(points) + home_weight)
                    y = (sum(p[1] for p in points) + home_weight * home[1]) / (len(points) + home_weight)
                spare, pins = min(options, key=lambda option: (distance(spare_place[option[0]], (x, y)), option[0]))
                taken.add(spare)
                trial[instance] = spare
                trial_pins[instance] = pins
        return trial, trial_pins

    by_home = sorted(group_place, key=lambda g: (distance(group_place[g], home), g))
    for count in range(1, len(by_home) + 1):
        trial, trial_pins = place_shared(set(by_home[:count]))
        if trial is not None:
            break
    else:
        sys.exit('ECO MAP FAIL: the spares cannot hold the shared cells of the change')
    for instance, spare in trial.items():
        pool[layout.master(spare)].remove(spare)
        chosen[instance] = spare
        pin_map[instance] = trial_pins[instance]

    report = {}
    for instance in instances:
        place = spare_place[chosen[instance]]
        points = list(fixed_anchor[instance]) + [spare_place[chosen[n]] for n in neighbours[instance]]
        group = spare_group[chosen[instance]]
        report[instance] = (chosen[instance], group, groups[group], max(distance(place, p) for p in points) if points else 0.0)
    return chosen, pin_map, report


def clock_leaves(patch, chosen, signals, layout, prefix, copy_arrivals, leaf_arrivals, clock='axi_clk', per_leaf=1,
                 tolerance=5.0):
    """Each new flip-flop joins the nearest leaf of the AXI clock tree whose
    clock arrives no earlier than at its lane's status copy, less a few
    picoseconds, so that the new register has at least the copy's setup time.
    The leaf's buffers lead back to the clock port through no clock gate, and
    no leaf takes more than one new flip-flop, so that no leaf's load grows
    much."""
    leaves = {}
    for net, pins in layout.net_pins.items():
        driver = layout.driver.get(net)
        if driver is None or not driver[0].startswith('clkbuf_leaf_') or net not in leaf_arrivals:
            continue
        root, inverted = source_of(layout, layout.pins[driver[0]]['A'])
        if root == clock and not inverted:
            leaves[net] = layout.location(driver[0])
    if not leaves:
        sys.exit('ECO MAP FAIL: no leaf of the AXI clock tree found')
    taken = defaultdict(int)
    for instance in sorted(chosen):
        port = patch.pins[instance].get('CLK')
        if port is None:
            continue
        lane = int(re.search(r'\d+', port).group())
        place = layout.location(chosen[instance])
        options = [net for net in leaves if taken[net] < per_leaf
                   and leaf_arrivals[net] >= copy_arrivals[lane] - tolerance]
        if not options:
            sys.exit(f'ECO MAP FAIL: no free leaf of the AXI clock tree arrives as late as the copy of lane {lane}')
        leaf = min(options, key=lambda net: (distance(leaves[net], place), net))
        taken[leaf] += 1
        signals[port] = (leaf, f'nearest free leaf of the AXI clock tree arriving no earlier than the copy '
                               f'({leaf_arrivals[leaf]:.1f} against {copy_arrivals[lane]:.1f} ps), driver '
                               f'{distance(leaves[leaf], place):.1f} um away')


# CHECK
# The routed netlist with the change wired in is evaluated against the new
# RTL's next values of lock_lost and response_data[3], from random registers
# and request inputs that mostly address LANE_STATUS.

BUFFER_LIKE = re.compile(r'^(BUF|HB)')
INVERTER = re.compile(r'^(INV|CKINV)')


def source_of(layout, net):
    inverted = False
    while True:
        driver = layout.driver.get(net)
        if driver is None:
            return net, inverted
        master = layout.master(driver[0])
        if BUFFER_LIKE.match(master):
            net = layout.pins[driver[0]]['A']
        elif INVERTER.match(master):
            net = layout.pins[driver[0]]['A']
            inverted = not inverted
        else:
            return net, inverted


def check(layout, patch, chosen, pin_map, signals, response, synth_path, module, prefix, width, seed):
    components, nets = read_module(synth_path, module)
    ports = ['request_valid', 'request_write'] + [f'request_address[{k}]' for k in range(12)] + \
        [f'request_data[{k}]' for k in range(32)] + [f'request_strobe[{k}]' for k in range(4)]
    vectors = request_vectors(width, seed + 1)
    mask = (1 << width) - 1
    fixed = {}
    port_net = {}
    for port in ports:
        loads = sorted(nets.get(port, []))
        if not loads:
            continue
        net = layout.pins[def_name(prefix, loads[0][0])][loads[0][1]]
        root, inverted = source_of(layout, net)
        value = vectors[port]
        fixed[root] = (~value & mask) if inverted else value
        port_net[port] = net

    # Wire the change into a copy of the connectivity
    wired_components = dict(layout.components)
    wired_nets = {net: list(pins) for net, pins in layout.net_pins.items()}
    remove = {(spare, pin_map[instance][pin]) for instance, spare in chosen.items() for pin in patch.pins[instance]}
    for net in wired_nets:
        wired_nets[net] = [p for p in wired_nets[net] if p not in remove]
    for instance, spare in chosen.items():
        for pin, net in patch.pins[instance].items():
            target = signals[net][0] if net in signals else eco_net(net)
            wired_nets.setdefault(target, []).append((spare, pin_map[instance][pin]))
    old_next = layout.pins[response]['D']
    wired_nets[old_next] = [p for p in wired_nets[old_next] if p != (response, 'D')]
    new_next = eco_net('read_bit')
    wired_nets.setdefault(new_next, []).append((response, 'D'))
    wired = Netlist(wired_components, wired_nets, layout.cells)

    # Every signal that the change reads is evaluated on the routed netlist
    # first, so that both netlists see the same register values.
    original = Simulation(layout, width, fixed, seed)
    sync = [n for n in layout.components if n.startswith(prefix + 'u_reset_sync.sync_second') and 'DFF' in layout.master(n)]
    if len(sync) != 1:
        sys.exit('ECO MAP FAIL: the bank reset synchronizer is not one register in the layout')
    test_load = sorted(nets['test_mode'])[0]
    test_mode = layout.pins[def_name(prefix, test_load[0])][test_load[1]]
    for net in [signal[0] for signal in signals.values()] + [old_next, layout.pins[sync[0]]['QN'], test_mode]:
        original.value(net)
    changed = Simulation(wired, width, fixed, seed + 2)
    changed.values.update(original.values)
    lost = []
    for lane in range(8):
        lost.append(changed.random.getrandbits(width))
        changed.values[eco_net(f'lock_lost_n[{lane}]')] = ~lost[-1] & mask
    shared = original.value
    invert = lambda x: ~x & mask
    value = lambda port: vectors[port]
    address = [value(f'request_address[{k}]') for k in range(12)]
    lane_space = invert(address[11]) & invert(address[10]) & invert(address[9]) & address[8]
    status_offset = invert(address[4]) & address[3] & address[2] & invert(address[1]) & invert(address[0])
    write = value('request_valid') & value('request_write')
    clear_data = status_offset & value('request_strobe[0]') & value('request_data[3]')
    reset_n = (invert(shared(layout.pins[sync[0]]['QN'])) | shared(test_mode)) & mask

    failures = []
    for lane in range(8):
        select = mask
        for k in range(3):
            select &= address[5 + k] if (lane >> k) & 1 else invert(address[5 + k])
        clear = write & lane_space & select & clear_data
        copy = invert(shared(signals[f'copy_locked_n[{lane}]'][0]))
        status = shared(signals[f'status_locked[{lane}]'][0])
        expected = reset_n & ((copy & invert(status)) | (lost[lane] & invert(clear)))
        got = changed.value(eco_net(f'lock_next[{lane}]'))
        if got != expected:
            failures.append(f'lock_lost[{lane}] next value differs in {bin(got ^ expected).count("1")} of {width} vectors')
    selected = 0
    for lane in range(8):
        select = mask
        for k in range(3):
            select &= address[5 + k] if (lane >> k) & 1 else invert(address[5 + k])
        selected |= select & lost[lane]
    term = reset_n & invert(value('request_write')) & lane_space & status_offset & selected
    expected = shared(old_next) | term
    got = changed.value(new_next)
    if got != expected:
        failures.append(f'response_data[3] next value differs in {bin(got ^ expected).count("1")} of {width} vectors')
    exercised = bin(term).count('1')
    return failures, exercised


# OUTPUT

def eco_net(name):
    return 'eco_' + re.sub(r'[^A-Za-z0-9]+', '_', name).strip('_')


def tcl_word(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True, help='routed base layout')
    parser.add_argument('--spares', required=True, help='spare record of the base layout')
    parser.add_argument('--synth', required=True, help='synthesized netlist of the base')
    parser.add_argument('--module', default='asrc_register_bank')
    parser.add_argument('--prefix', default='u_register_bank/')
    parser.add_argument('--patch', required=True, help='the change, flattened to cells')
    parser.add_argument('--patch-module', default='lock_lost_patch')
    parser.add_argument('--liberty', required=True, help='folder of the kit Liberty')
    parser.add_argument('--tcl', required=True, help='edits for the layout')
    parser.add_argument('--record', required=True, help='signals and spares taken')
    parser.add_argument('--lane-slack', required=True, help='setup slack at each lane status copy of the base')
    parser.add_argument('--home-weight', type=float, default=2.0,
                        help='pull of the change home on the shared cells, against one pin each')
    parser.add_argument('--no-stand-in', nargs='*', default=[],
                        help='cells, by name pattern, that must take a spare of their own kind')
    parser.add_argument('--width', type=int, default=8192)
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    components, nets, units = read_def(args.def_file)
    layout = Netlist(components, nets, cells)
    response_name = def_name(args.prefix, 'response_data[3]$_SDFF_PP0_')
    anchors = [def_name(args.prefix, f'copy_locked[{lane}]$_DFF_P_') for lane in range(8)] + [response_name]
    if any(name not in layout.components for name in anchors):
        sys.exit('ECO MAP FAIL: the status copies or the response register are not in the layout')
    home = centroid([layout.location(name) for name in anchors])
    signals, response = resolve_signals(args.synth, args.module, args.prefix, layout, cells, args.width, args.seed, home)

    patch_components, patch_nets = read_module(args.patch, args.patch_module)
    patch = Netlist(patch_components, patch_nets, cells)
    unknown = sorted(net for net in patch_nets if net not in patch.driver and net not in signals)
    if unknown:
        sys.exit(f'ECO MAP FAIL: the change reads signals that were not found: {unknown}')

    groups, free = read_spares(args.spares, layout)
    lane_slacks, copy_arrivals, leaf_arrivals = {}, {}, {}
    with open(args.lane_slack) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 4 and words[0] == 'lane':
                lane_slacks[int(words[1])] = float(words[2])
                copy_arrivals[int(words[1])] = float(words[3])
            elif len(words) == 3 and words[0] == 'leaf':
                leaf_arrivals[words[1]] = float(words[2])
            else:
                sys.exit(f'ECO MAP FAIL: unread line in {args.lane_slack}: {line.strip()}')
    if sorted(lane_slacks) != list(range(8)):
        sys.exit(f'ECO MAP FAIL: {args.lane_slack} does not give all eight lanes')
    chosen, pin_map, report = assign(patch, signals, layout, free, groups, home, lane_slacks, args.no_stand_in,
                                     home_weight=args.home_weight)
    clock_leaves(patch, chosen, signals, layout, args.prefix, copy_arrivals, leaf_arrivals)
    failures, exercised = check(layout, patch, chosen, pin_map, signals, response, args.synth, args.module, args.prefix,
                                args.width, args.seed)

    # Edits for the layout script
    new_nets = sorted({eco_net(net) for net in patch_nets if net not in signals})
    with open(args.tcl, 'w') as handle:
        handle.write('# Generated by eco/map_spares.py from the base layout and the change.\n')
        handle.write('set ::eco_new_nets [list ' + ' '.join(tcl_word(n) for n in new_nets) + ']\n')
        handle.write('set ::eco_connections [list \\\n')
        for instance in sorted(chosen):
            for pin, net in sorted(patch.pins[instance].items()):
                target = signals[net][0] if net in signals else eco_net(net)
                handle.write(f'  [list {tcl_word(chosen[instance])} {pin_map[instance][pin]} {tcl_word(target)}] \\\n')
        handle.write(f'  [list {tcl_word(response)} D eco_read_bit]]\n')
        handle.write('set ::eco_spares [list ' + ' '.join(tcl_word(chosen[i]) for i in sorted(chosen)) + ']\n')

    # Record
    used = defaultdict(int)
    for instance, (spare, group, region, far) in report.items():
        used[(region, layout.master(spare))] += 1
    left = defaultdict(int)
    taken = set(chosen.values())
    for name, group, master in free:
        if name not in taken:
            left[(groups[group], master)] += 1
    with open(args.record, 'w') as handle:
        handle.write('# Generated by eco/map_spares.py\n')
        for signal in sorted(signals):
            handle.write(f'signal {signal} {signals[signal][0]} ({signals[signal][1]})\n')
        for instance in sorted(report):
            spare, group, region, far = report[instance]
            x, y = layout.location(spare)
            handle.write(f'gate {instance} {patch.master(instance)} {spare} {layout.master(spare)} {group} {region} {x:.3f} {y:.3f} {far:.1f}\n')
        for (region, master), count in sorted(used.items()):
            handle.write(f'used {region} {master} {count}\n')
        for (region, master), count in sorted(left.items()):
            handle.write(f'left {region} {master} {count}\n')
    furthest = max(report.values(), key=lambda r: r[3])
    radius = max(distance(layout.location(spare), home) for spare in chosen.values())
    print(f'ECO MAP: {len(chosen)} gates on spares of {len({r[1] for r in report.values()})} groups within {radius:.1f} um '
          f'of the bank status registers, longest connection {furthest[3]:.1f} um ({furthest[0]}); '
          f'{exercised} of {args.width} vectors set the new read term')
    if failures:
        for failure in failures:
            print('ECO MAP CHECK FAIL: ' + failure)
        sys.exit(1)
    print('ECO MAP CHECK PASS: lock_lost[0..7] and response_data[3] next values equal the RTL over all vectors')


if __name__ == '__main__':
    main()
