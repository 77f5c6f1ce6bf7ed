#!/usr/bin/env python3
"""Holds a placed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import subprocess
import sys

TOLERANCE = 0.1          # um, for edges that must be flush or spaced exactly
PIN_EDGE = {'N': 'west', 'FN': 'east', 'S': 'east', 'FS': 'west'}


class Report:
    def __init__(self):
        self.failures = []

    def check(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


# SETTINGS
def read_settings(path):
    script = (
        'source {%s}\n'
        'set out {}\n'
        'foreach name [lsort [info vars]] {\n'
        '  if {[array exists $name] || $name in {argv argv0 argc env out tcl_interactive auto_path}} continue\n'
        '  lappend out $name [set $name]\n'
        '}\n'
        'puts $out\n' % path)
    result = subprocess.run(['tclsh'], input=script, capture_output=True, text=True, timeout=60)
    if result.returncode != 0:
        raise SystemExit('cannot read %s: %s' % (path, result.stderr.strip()))
    items = tcl_list(result.stdout.strip())
    return dict(zip(items[0::2], items[1::2]))


def tcl_list(text):
    items, depth, word, index = [], 0, '', 0
    while index < len(text):
        char = text[index]
        if char == '\\' and index + 1 < len(text):
            word += text[index:index + 2]
            index += 2
            continue
        if char == '{':
            if depth > 0:
                word += char
            depth += 1
        elif char == '}':
            depth -= 1
            if depth > 0:
                word += char
        elif char.isspace() and depth == 0:
            if word or (index > 0 and text[index - 1] == '}'):
                items.append(word)
            word = ''
        else:
            word += char
        index += 1
    if word or text.endswith('}'):
        items.append(word)
    return items


def number(settings, name):
    return float(settings[name])


# LEF
def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == 'MACRO':
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == 'SIZE':
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == 'CLASS' and macro not in classes:
                    classes[macro] = ' '.join(words[1:]).rstrip(' ;')
    return sizes, classes


# DEF
def read_def(path):
    design = {'components': {}, 'pins': {}, 'nets': {}, 'rows': []}
    with open(path) as handle:
        text = handle.read()
    design['units'] = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    box = re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text)
    design['die'] = [int(value) for value in box.groups()]
    for match in re.finditer(r'^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)', text, re.M):
        design['rows'].append([int(match.group(i)) for i in (1, 2, 4, 5, 6, 7)])
    section = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.M | re.S).group(1)
    for entry in section.split(';'):
        match = re.search(r'-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)',
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design['components'][name] = (master, status, int(x), int(y), orient)
        elif entry.strip().startswith('-'):
            name = entry.split()[1]
            design['components'][name] = (entry.split()[2], 'UNPLACED', 0, 0, 'N')
    section = re.search(r'^PINS \d+ ;(.*?)^END PINS', text, re.M | re.S).group(1)
    for entry in section.split(';'):
        match = re.search(r'-\s+(\S+)\s+\+\s+NET', entry)
        if not match:
            continue
        layer = re.search(r'\+\s+LAYER\s+(\S+)', entry)
        place = re.search(r'\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', entry)
        special = '+ SPECIAL' in entry or re.search(r'\+\s+USE\s+(POWER|GROUND)', entry)
        design['pins'][match.group(1)] = {
            'layer': layer.group(1) if layer else None,
            'x': int(place.group(2)) if place else None,
            'y': int(place.group(3)) if place else None,
            'special': bool(special)}
    section = re.search(r'^NETS \d+ ;(.*?)^END NETS', text, re.M | re.S).group(1)
    for entry in section.split(';'):
        match = re.match(r'\s*-\s+(\S+)(.*)', entry, re.S)
        if match:
            design['nets'][match.group(1)] = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', match.group(2))
    return design


# CHECKS
def check_utilization(report, design, settings, sizes, classes):
    units = design['units']
    report.check(design['rows'], 'DEF has no rows')
    margin = number(settings, 'core_margin')
    die = [value / units for value in design['die']]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    area = 0.0
    for name, (master, *_rest) in design['components'].items():
        if master.startswith(('FILLER', 'DECAP')):
            continue
        if not report.check(master in sizes, 'no LEF size for %s' % master):
            continue
        width, height = sizes[master]
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = area / core_area
    bound = number(settings, 'place_max_utilization')
    print('utilization %.1f%% of a %.1f um2 core (bound %.0f%%)' % (100 * utilization, core_area, 100 * bound))
    report.check(utilization <= bound, 'utilization %.1f%% over %.0f%%' % (100 * utilization, 100 * bound))
    return core


def macro_box(component, sizes, units):
    master, _status, x, y, orient = component
    width, height = sizes[master]
    if orient in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


def inside(box, boxes):
    return any(box[0] >= outer[0] - 1e-6 and box[1] >= outer[1] - 1e-6 and
               box[2] <= outer[2] + 1e-6 and box[3] <= outer[3] + 1e-6 for outer in boxes)


def natural_key(name):
    return [int(number) for number in re.findall(r'\d+', name)]


def check_macros(report, design, settings, sizes, classes, core):
    units = design['units']
    halo = number(settings, 'macro_halo')
    remap = sorted((name for name, item in design['components'].items() if item[0] == 'fakeram_256x64'),
                   key=natural_key)
    lanes = sorted((name for name, item in design['components'].items() if item[0] == 'fakeregfile_64x64'),
                   key=natural_key)
    report.check(len(remap) == 8, '%d remap macros, expected 8' % len(remap))
    report.check(len(lanes) == 8, '%d lane macros, expected 8' % len(lanes))
    boxes = {}
    for name in remap + lanes:
        component = design['components'][name]
        report.check(component[1] in ('FIXED', 'FIRM', 'PLACED'), '%s is not placed' % name)
        report.check(component[1] != 'PLACED', '%s is placed but not fixed' % name)
        boxes[name] = macro_box(component, sizes, units)
        grid = round(float(settings.get('manufacturing_grid', 0.001)) * units)
        report.check(component[2] % grid == 0 and component[3] % grid == 0,
                     '%s is off the manufacturing grid' % name)
        box = boxes[name]
        report.check(box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and box[2] <= core[2] + 1e-6 and
                     box[3] <= core[3] + 1e-6, '%s lies outside the core' % name)

    # Regions, as the floorplan draws them
    lookup_ux = max(box[2] for name, box in boxes.items() if name in remap) + halo
    buffer_lx = core[2] - number(settings, 'buffer_width')
    band_ly = core[1] + 42.0 + halo
    band_uy = core[3] - 42.0 - halo
    lookup_boxes = [(core[0], core[1], lookup_ux + 0.06, band_ly),
                    (core[0], band_ly, core[0] + number(settings, 'lookup_band_width') + 0.06, band_uy),
                    (core[0], band_uy, lookup_ux + 0.06, core[3])]
    buffer_boxes = [(buffer_lx, core[1], core[2], core[3])]

    # Remap rows: ways of a bank face each other, rows flush with the core edges
    channel = number(settings, 'remap_pin_channel')
    rows = {'north': [], 'south': []}
    for name in remap:
        box = boxes[name]
        report.check(inside(box, lookup_boxes), '%s is outside the lookup region' % name)
        if abs(box[3] - core[3]) <= TOLERANCE:
            rows['north'].append(name)
        elif abs(box[1] - core[1]) <= TOLERANCE:
            rows['south'].append(name)
        else:
            report.check(False, '%s is flush with neither the north nor the south core edge' % name)
    for row, names in rows.items():
        report.check(len(names) == 4, '%s remap row holds %d macros' % (row, len(names)))
        names.sort(key=lambda item: boxes[item][0])
        if not names:
            continue
        start = core[0] + (number(settings, 'remap_south_offset') if row == 'south' else 0.0)
        report.check(abs(boxes[names[0]][0] - start) <= TOLERANCE,
                     '%s row starts at %.3f um, expected %.3f um' % (row, boxes[names[0]][0], start))
        for left, right in zip(names[0::2], names[1::2]):
            left_edge = PIN_EDGE.get(design['components'][left][4])
            right_edge = PIN_EDGE.get(design['components'][right][4])
            report.check(left_edge == 'east' and right_edge == 'west',
                         '%s and %s do not face each other' % (left, right))
            gap = boxes[right][0] - boxes[left][2]
            report.check(abs(gap - channel) <= TOLERANCE,
                         'pin channel of %s is %.3f um, expected %.1f um' % (left, gap, channel))

    # Lanes: pins east towards the router, and no two closer than a pair's gap
    for name in lanes:
        report.check(inside(boxes[name], buffer_boxes), '%s is outside the buffer region' % name)
        report.check(PIN_EDGE.get(design['components'][name][4]) == 'east', '%s does not face east' % name)
    pair_gap = number(settings, 'lane_pair_gap')
    for upper in lanes:
        for lower in lanes:
            a, b = boxes[upper], boxes[lower]
            if upper == lower or min(a[2], b[2]) <= max(a[0], b[0]) or a[1] < b[1]:
                continue
            gap = a[1] - b[3]
            report.check(gap >= pair_gap - 1e-6, '%s stands %.3f um above %s, under %.3f um' %
                         (upper, gap, lower, pair_gap))

    # Regions: only reported, since placement is not fenced
    band_ux = core[0] + number(settings, 'lookup_band_width') + 0.06
    control_uy = core[1] + number(settings, 'control_height')
    region_boxes = {
        'lookup': lookup_boxes,
        'tracker': [(lookup_ux, control_uy, buffer_lx, core[3]), (band_ux, band_ly, lookup_ux + 0.06, band_uy)],
        'buffer': buffer_boxes,
        'control': [(lookup_ux, core[1], buffer_lx, control_uy)]}
    items = tcl_list(settings['region_cells'])
    owner = {module: region for region, modules in zip(items[0::2], items[1::2]) for module in tcl_list(modules)}
    counts = {region: [0, 0] for region in region_boxes}
    for name, component in design['components'].items():
        region = owner.get(re.split(r'[./]', name)[0])
        if region is None or component[0] not in sizes or component[1] == 'UNPLACED':
            continue
        x, y = component[2] / units, component[3] / units
        width, height = sizes[component[0]]
        counts[region][0] += 1
        if inside((x, y, x + width, y + height), region_boxes[region]):
            counts[region][1] += 1
    print('regions are a sizing plan, not fences; cells inside their own boxes: ' +
          ', '.join('%s %.0f%%' % (region, 100.0 * inside_count / total)
                    for region, (total, inside_count) in counts.items() if total))

    # Keep-outs: no cell within the halo of a macro
    macros = set(remap + lanes)
    for name, component in design['components'].items():
        if name in macros or classes.get(component[0], '').startswith('BLOCK'):
            continue
        master = component[0]
        if master not in sizes:
            continue
        x, y = component[2] / units, component[3] / units
        width, height = sizes[master]
        for macro in macros:
            box = boxes[macro]
            if x < box[2] + halo - 1e-6 and x + width > box[0] - halo + 1e-6 and \
               y < box[3] + halo - 1e-6 and y + height > box[1] - halo + 1e-6:
                report.check(False, '%s lies in the keep-out of %s' % (name, macro))
                break
    print('macros %d remap, %d lanes checked' % (len(remap), len(lanes)))


def port_bits(pins, base):
    if base in pins:
        return [base]
    bits = []
    for name in pins:
        match = re.fullmatch(re.escape(base) + r'\[(\d+)\]', name)
        if match:
            bits.append((int(match.group(1)), name))
    return [name for _index, name in sorted(bits)]


def check_pins(report, design, settings):
    units = design['units']
    pins = design['pins']
    die = [value / units for value in design['die']]
    allowed = layers_between(settings['routing_layers'])
    for name, pin in pins.items():
        if pin['special']:
            continue
        report.check(pin['x'] is not None, 'pin %s is not placed' % name)
        report.check(pin['layer'] in allowed, 'pin %s is on %s, outside %s' % (name, pin['layer'],
                                                                               settings['routing_layers']))

    def position(name):
        pin = pins[name]
        return pin['x'] / units, pin['y'] / units

    def edge_of(name):
        x, y = position(name)
        if abs(x - die[0]) <= TOLERANCE:
            return 'west'
        if abs(x - die[2]) <= TOLERANCE:
            return 'east'
        if abs(y - die[1]) <= TOLERANCE:
            return 'south'
        if abs(y - die[3]) <= TOLERANCE:
            return 'north'
        return 'inside'

    def expect(names, edge, key, descending, label):
        for name in names:
            report.check(name in pins, 'no pin %s' % name)
        names = [name for name in names if name in pins and pins[name]['x'] is not None]
        for name in names:
            report.check(edge_of(name) == edge, 'pin %s is on the %s edge, expected %s' % (name, edge_of(name), edge))
        values = [position(name)[key] for name in names]
        pairs = zip(values, values[1:])
        ordered = all(b < a for a, b in pairs) if descending else all(b > a for a, b in pairs)
        report.check(ordered, '%s pins are not in interface order' % label)
        return values

    west = [bit for base in tcl_list(settings['pins_west']) for bit in port_bits(pins, base)]
    expect(west, 'west', 1, True, 'west')
    channel_spans = []
    for channel in range(int(settings['pins_channel_count'])):
        names = [bit for base in tcl_list(settings['pins_channel'])
                 for bit in port_bits(pins, 'ch%d_%s' % (channel, base))]
        values = expect(names, 'east', 1, True, 'channel %d' % channel)
        if values:
            channel_spans.append((max(values), min(values)))
    report.check(all(low > high for (_top, low), (high, _bottom) in zip(channel_spans, channel_spans[1:])),
                 'channel ports are not north to south')
    south = [bit for base in tcl_list(settings['pins_south']) for bit in port_bits(pins, base)]
    expect(south, 'south', 0, False, 'south')
    # Ports of the core clock mux, found through the nets, beside the clock in interface order
    clock = settings['pin_clock']
    mux_pins = []
    if report.check(clock in pins, 'no pin %s' % clock):
        mux_pins = clock_mux_ports(design, clock)
        report.check(mux_pins[:1] == [clock], '%s does not lead the ports of its mux: %s' % (clock, mux_pins))
        west_end = number(settings, 'remap_south_offset')
        for name in mux_pins:
            x, _y = position(name)
            report.check(edge_of(name) == 'south' and x - die[0] <= west_end,
                         '%s is not at the southwest corner beside %s' % (name, clock))
        places = [position(name)[0] for name in mux_pins]
        report.check(all(b > a for a, b in zip(places, places[1:])), 'clock mux pins are not in interface order')
    print('pins %d checked, west %d, south %d, clock mux %s' % (len(pins), len(west), len(south), ' '.join(mux_pins)))


def clock_mux_ports(design, clock):
    nets_of = {}
    for net, connections in design['nets'].items():
        for owner, pin in connections:
            nets_of.setdefault(owner, []).append(net)
    clock_net = next((net for net, connections in design['nets'].items() if ('PIN', clock) in connections), None)
    loads = [owner for owner, _pin in design['nets'].get(clock_net, []) if owner != 'PIN']
    if len(loads) != 1:
        return []
    mux = loads[0]
    found = set()
    for net in nets_of.get(mux, []):
        found.update(pin for owner, pin in design['nets'][net] if owner == 'PIN')
        for owner, pin in design['nets'][net]:
            master = design['components'].get(owner, ('',))[0]
            if owner != mux and pin == 'Y' and re.match(r'(INV|BUF)', master):
                for other in nets_of.get(owner, []):
                    found.update(name for who, name in design['nets'][other] if who == 'PIN')
    return [name for name in design['pins'] if name in found]


def layers_between(text):
    low, high = text.split('-')
    return ['M%d' % index for index in range(1, int(high[1:]) + 1)]


def check_chains(report, design, settings, path):
    try:
        lines = open(path).read().split('\n')
    except OSError as error:
        report.check(False, 'cannot read the chain list: %s' % error)
        return
    chains = []
    for line in lines:
        if not line.strip():
            continue
        match = re.fullmatch(r'chain (\d+) clock (\S+) length (\d+) first (\S+) last (\S+)', line.strip())
        if not report.check(match, 'unparsed chain line: %s' % line):
            continue
        chains.append((int(match.group(1)), match.group(2), int(match.group(3)), match.group(4), match.group(5)))
    clocks = tcl_list(settings['scan_clock_ports'])
    core = [chain for chain in chains if chain[1] == clocks[0]]
    ring = [chain for chain in chains if chain[1] == clocks[1]]
    report.check(len(core) == int(settings['scan_core_chains']), '%d chains on %s' % (len(core), clocks[0]))
    report.check(len(ring) == int(settings['scan_ring_chains']), '%d chains on %s' % (len(ring), clocks[1]))
    report.check(len(core) + len(ring) == len(chains), 'a chain on an unknown clock')
    if core:
        lengths = [chain[2] for chain in core]
        report.check(max(lengths) - min(lengths) <= 1, '%s chains are unbalanced: %d to %d' %
                     (clocks[0], min(lengths), max(lengths)))

    # Walk each chain through the DEF's nets
    pins_on_net = {}
    net_of = {}
    for net, connections in design['nets'].items():
        for owner, pin in connections:
            net_of[(owner, pin)] = net
            pins_on_net.setdefault(net, []).append((owner, pin))
    flops = {name for name, item in design['components'].items() if item[0].startswith('SDF')}
    unscanned = [name for name, item in design['components'].items()
                 if re.match(r'(DFF|DHL|DLL|ASYNC)', item[0])]
    report.check(not unscanned, 'flops without scan: %s' % unscanned[:5])
    seen = set()
    sync_pattern = settings['scan_sync_first_stage']
    components = design['components']

    # Repair may put buffers and inverter pairs between chain elements, and
    # takes the kit's clock inverters (CKINVDC) for data nets as well
    def spread(net):
        nets, queue = {net}, [net]
        while queue:
            for owner, pin in pins_on_net.get(queue.pop(), []):
                if pin == 'A' and owner in components and re.match(r'(BUF|HB|INV|CKINVDC)', components[owner][0]):
                    output = net_of.get((owner, 'Y'))
                    if output and output not in nets:
                        nets.add(output)
                        queue.append(output)
        return nets

    for index, clock, length, first, last in chains:
        net = net_of.get(('PIN', '%s[%d]' % (settings['scan_in_port'], index)))
        walked = []
        reached = set()
        while net is not None and len(walked) <= len(flops):
            reached = spread(net)
            loads = [owner for each in reached for owner, pin in pins_on_net.get(each, [])
                     if pin == 'SI' and owner in flops]
            if len(loads) != 1:
                break
            walked.append(loads[0])
            net = net_of.get((loads[0], 'QN'))
        out = '%s[%d]' % (settings['scan_out_port'], index)
        ends = any(('PIN', out) in pins_on_net.get(each, []) for each in reached)
        report.check(ends, 'chain %d does not reach %s' % (index, out))
        report.check(len(walked) == length, 'chain %d holds %d flops, the list says %d' % (index, len(walked), length))
        if walked:
            report.check(walked[0] == first and walked[-1] == last, 'chain %d ends differ from the list' % index)
            report.check(not fnmatch.fnmatchcase(walked[-1], sync_pattern),
                         'chain %d ends on synchronizer stage %s' % (index, walked[-1]))
        report.check(not seen.intersection(walked), 'chain %d shares flops with another chain' % index)
        seen.update(walked)
    report.check(seen == flops, '%d scan flops are on no chain' % len(flops - seen))
    print('chains %d, %d scan flops on chains' % (len(chains), len(seen)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--settings', required=True)
    parser.add_argument('--chains', required=True)
    args = parser.parse_args()

    report = Report()
    settings = read_settings(args.settings)
    platform = settings['platform_dir']
    lefs = [settings['tech_lef']] + tcl_list(settings['cell_lefs']) + \
        ['%s/lef/%s.lef' % (platform, master) for master in tcl_list(settings['macro_masters'])]
    sizes, classes = read_lef_sizes(lefs)
    design = read_def(args.def_file)

    core = check_utilization(report, design, settings, sizes, classes)
    if core:
        check_macros(report, design, settings, sizes, classes, core)
    check_pins(report, design, settings)
    check_chains(report, design, settings, args.chains)

    for failure in report.failures[:50]:
        print('FAIL ' + failure)
    if len(report.failures) > 50:
        print('FAIL ... %d more' % (len(report.failures) - 50))
    print('floorplan check: %s (%d faults)' % ('FAIL' if report.failures else 'PASS', len(report.failures)))
    return 1 if report.failures else 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except Exception as error:
        print('floorplan check: FAIL (%s: %s)' % (type(error).__name__, error))
        sys.exit(1)
