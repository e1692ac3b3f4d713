#!/usr/bin/env python3
"""Connection edits for POS_CLIP and the revision byte on release 1.3's routed
netlist, made of spare cells and existing nets only."""
import argparse
import collections
import json
import sys

import netsim

parser = argparse.ArgumentParser()
parser.add_argument('--netlist', required=True)
parser.add_argument('--def', dest='def_file', required=True)
parser.add_argument('--liberty', required=True)
parser.add_argument('--spares', required=True)
parser.add_argument('--chains', required=True)
parser.add_argument('--nets', required=True, help='nets found by find_nets.py')
parser.add_argument('--edits', required=True)
parser.add_argument('--record', required=True, help='table of the spare cells used')
parser.add_argument('--chains-out', help='the scan chain list after the change')
parser.add_argument('--avoid', help='chain flops, clock leaves and nets that the change may not use')
args = parser.parse_args()

design = netsim.Netlist(netsim.read_verilog(args.netlist), args.liberty)
places = netsim.read_places(args.def_file)
registers = design.register_outputs()
found = json.load(open(args.nets))
MAX_FANOUT = 8


class Names:
    """The netlist under the short names used below."""
    insts = design.cells
    drv = design.driver
    loads = design.loads


s = Names


def place(inst):
    return places[inst]


def net_place(net):
    return place(s.drv[net][0])


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


spares = {}
for line in open(args.spares):
    if line.startswith('#'):
        continue
    name, cell, x, y, region, cluster = line.rstrip('\n').split('\t')
    spares[name] = dict(cell=cell[len('sg13g2_'):], place=(float(x), float(y)), region=region, cluster=cluster)

used = {}
added_loads = collections.Counter()
moved_pins = []      # (inst, pin, old net, new net)
cells = []           # (role, spare, kind, {pin: net})
new_nets = set()


# Pins whose nets the router could not route again in a trial (DRT-1231)
avoided = collections.defaultdict(set)
if args.avoid:
    for line in open(args.avoid):
        if line.strip() and not line.startswith('#'):
            kind, name = line.split()[:2]
            avoided[kind].add(name)


def loads(net):
    return len(s.loads.get(net, [])) + added_loads[net]


class TapNet(str):
    """A pin that may take any of several copies of one signal: the nearest with
    room is chosen once the cell's spare is known."""
    candidates = ()


def tap(candidates, anchor):
    """Nearest net of the candidates with room for one more load, for now."""
    anchor = getattr(anchor, 'anchor', anchor)
    room = [net for net in candidates if loads(net) < MAX_FANOUT and net not in avoided['net']]
    if not room:
        sys.exit(f'no room on {candidates}')
    net = TapNet(min(room, key=lambda net: distance(net_place(net), anchor)))
    net.candidates = tuple(room)
    return net


def use(net):
    if net in s.drv:
        if loads(net) >= MAX_FANOUT:
            sys.exit(f'{net} has {loads(net)} loads')
        added_loads[net] += 1
    return net


def copies(net):
    """The net and the outputs of buffers on it, recursively."""
    found = [net]
    for inst, pin in s.loads.get(net, []):
        if s.insts[inst][0].startswith('sg13g2_buf') and not inst.startswith('spare_'):
            found += copies(s.insts[inst][1]['X'])
    return found


def spare(kind, anchor):
    free = [name for name, cell in spares.items() if cell['cell'] == kind and name not in used]
    return min(free, key=lambda name: distance(spares[name]['place'], anchor))


OUTPUT = {'sdfrbpq_1': 'Q', 'buf_4': 'X', 'mux2_1': 'X', 'xor2_1': 'X'}
# Every input of a spare is tied low, and a pin that the plan leaves alone
# stays so. An inverter is then also a NOR2 on A, or an AOI21 on B1; a NAND2
# is also an AOI21 on A1 and A2, or an OAI21 on A1 and B1. The plan names
# each cell by its function (the first kind) and its pins by that kind's.
VARIANTS = {
    'inv_1': {'inv_1': {'A': 'A'}, 'nor2_1': {'A': 'A'}, 'a21oi_1': {'A': 'B1'}},
    'nand2_1': {'nand2_1': {'A': 'A', 'B': 'B'}, 'a21oi_1': {'A': 'A1', 'B': 'A2'}, 'o21ai_1': {'A': 'A1', 'B': 'B1'}},
}
family = {}     # cell index -> its function


def physical_pins(index):
    role, name, kind, pins = cells[index]
    mapping = VARIANTS.get(family[index], {}).get(kind)
    if mapping is None:
        return pins
    return {('Y' if pin == 'Y' else mapping[pin]): net for pin, net in pins.items()}


class Group:
    """Cells of one small circuit, taken from the nearest cluster that has all of them."""

    def __init__(self, anchor, kinds):
        self.anchor = anchor
        need = collections.Counter(kinds)
        best = None
        for cluster in sorted(set(cell['cluster'] for cell in spares.values())):
            free = collections.defaultdict(list)
            for name, cell in spares.items():
                if cell['cluster'] == cluster and name not in used:
                    free[cell['cell']].append(distance(cell['place'], anchor))
            if any(len(free[kind]) < count for kind, count in need.items()):
                continue
            cost = sum(sum(sorted(free[kind])[:count]) for kind, count in need.items())
            if best is None or cost < best[0]:
                best = (cost, cluster)
        if best is None:
            sys.exit(f'no cluster has {dict(need)}')
        self.cluster = best[1]
        self.cells = collections.defaultdict(list)
        for kind, count in need.items():
            free = [name for name, cell in spares.items()
                    if cell['cell'] == kind and cell['cluster'] == self.cluster and name not in used]
            for name in sorted(free, key=lambda name: distance(spares[name]['place'], anchor))[:count]:
                self.cells[kind].append(name)
                used[name] = 'reserved'


def cell(role, kind, anchor, pins, out):
    if isinstance(anchor, Group):
        name = anchor.cells[kind].pop(0)
    else:
        name = spare(kind, anchor)
    used[name] = role
    pins = dict(pins)
    pins[OUTPUT.get(kind, 'Y')] = out
    new_nets.add(out)
    family[len(cells)] = kind
    cells.append([role, name, kind, pins])
    return name


def nets_of(key, polarity):
    return [net for net, sign in found[key] if sign == polarity]


# Lanes: position clip at n + 6, carried to n + 7, joined with the output
# clip and the group tag at n + 8, and shown at n + 9 with the output mask
flops = []
lane_events = []
for lane in range(4):
    prefix = f'u_lane{lane}/'
    normalizer = prefix + 'u_normalizer/'
    below_low = nets_of(f'lane{lane} below', '-')
    west = net_place(below_low[0])
    above_low = [net for net in nets_of(f'lane{lane} above', '-') if loads(net) < MAX_FANOUT]
    west = Group(west, ['a21oi_1', 'sdfrbpq_1', 'sdfrbpq_1'] + ([] if above_low else ['inv_1']))
    if above_low:
        above_low = tap(above_low, west.anchor)
    else:
        above_high = tap(nets_of(f'lane{lane} above', '+'), west.anchor)
        above_low = prefix + 'pos_clip_above_n'
        cell(f'lane{lane} above, inverted', 'inv_1', west, {'A': above_high}, above_low)
    below_low = tap(below_low, west)
    empty = tap(copies(registers[normalizer + 'empty_s5']), west.anchor)
    clip6 = normalizer + 'position_clip_s6'
    clip7 = normalizer + 'position_clip_s7'
    cell(f'lane{lane} position clip', 'a21oi_1', west,
         {'A1': above_low, 'A2': below_low, 'B1': empty}, prefix + 'pos_clip_d6')
    flops.append((cell(f'lane{lane} position_clip_s6', 'sdfrbpq_1', west, {'D': prefix + 'pos_clip_d6'}, clip6), f'lane{lane}'))
    flops.append((cell(f'lane{lane} position_clip_s7', 'sdfrbpq_1', west, {'D': clip6}, clip7), f'lane{lane}'))

    sign, over_term, under_term = found[f'lane{lane} output clip mux']
    east = Group(net_place(sign), ['mux2_1', 'o21ai_1', 'inv_1', 'sdfrbpq_1', 'sdfrbpq_1'])
    active = tap(copies(registers[prefix + 'active_s7']), east.anchor)
    cell(f'lane{lane} output clip', 'mux2_1', east,
         {'S': use(sign), 'A0': use(over_term), 'A1': use(under_term)}, prefix + 'out_clip')
    cell(f'lane{lane} clip and tag', 'o21ai_1', east,
         {'A1': clip7, 'A2': prefix + 'out_clip', 'B1': active}, prefix + 'clip_d8_n')
    cell(f'lane{lane} clip and tag, inverted', 'inv_1', east, {'A': prefix + 'clip_d8_n'}, prefix + 'clip_d8')
    clip8 = prefix + 'clip_s8'
    clip9 = prefix + 'clip_s9'
    flops.append((cell(f'lane{lane} clip_s8', 'sdfrbpq_1', east, {'D': prefix + 'clip_d8'}, clip8), f'lane{lane}'))
    # clip_s9 takes the output mask's next value, the D net of output_open,
    # so that output_open itself is not routed again: its scan load on lane
    # 0 (scaled_s7[16]/SCD) has no access point once rerouted (DRT-1231).
    # The mux's A1 stays on its tie net.
    mask_next_low = tap(nets_of(f'lane{lane} output mask next', '-'), east.anchor)
    gate = Group(east.anchor, ['mux2_1'])
    cell(f'lane{lane} clip under the output mask', 'mux2_1', gate,
         {'S': mask_next_low, 'A0': clip8}, prefix + 'clip_d9')
    flops.append((cell(f'lane{lane} clip_s9', 'sdfrbpq_1', east, {'D': prefix + 'clip_d9'}, clip9), f'lane{lane}'))
    lane_events.append((clip9, east.anchor))

# Four lanes to one event, stretched to two core cycles
south = ((lane_events[0][1][0] + lane_events[1][1][0]) / 2, (lane_events[0][1][1] + lane_events[1][1][1]) / 2)
north = ((lane_events[2][1][0] + lane_events[3][1][0]) / 2, (lane_events[2][1][1] + lane_events[3][1][1]) / 2)
middle = ((south[0] + north[0]) / 2, (south[1] + north[1]) / 2)
middle = Group(middle, ['nand2_1', 'sdfrbpq_1', 'mux2_1'])
cell('lanes 0 and 1 clip, inverted', 'nor2_1', south, {'A': lane_events[0][0], 'B': lane_events[1][0]}, 'pos_clip_south_n')
cell('lanes 2 and 3 clip, inverted', 'nor2_1', north, {'A': lane_events[2][0], 'B': lane_events[3][0]}, 'pos_clip_north_n')
cell('any lane clip', 'nand2_1', middle, {'A': 'pos_clip_south_n', 'B': 'pos_clip_north_n'}, 'pos_clip_any')
flops.append((cell('clip_seen', 'sdfrbpq_1', middle, {'D': 'pos_clip_any'}, 'clip_seen'), 'ungated'))
cell('stretched clip', 'mux2_1', middle, {'S': 'clip_seen', 'A0': 'pos_clip_any', 'A1': 'clip_seen'}, 'pos_clip')

# Register block
regs = found['regs']
status_place = place([inst for inst in s.insts if inst.startswith('u_regs/irq_status[4]$')][0])
def buffered(nets, root):
    return [net for net in nets if net == root or s.insts[s.drv[net][0]][0].startswith(('sg13g2_buf', 'sg13g2_inv'))]


rst = buffered(regs['rst'], 'cfg_rst_n_sync')
rst_low = buffered(regs['rst_low'], None)
wdata5 = use(registers['u_regs/bank_req_wdata[5]'])
enable_group = Group(status_place, ['mux2_1', 'nand2_1', 'inv_1', 'sdfrbpq_1'])
status_group = Group(status_place, ['nand2_1', 'a21oi_1', 'nor2_1', 'sdfrbpq_1'])
cell('status clear', 'nand2_1', status_group, {'A': tap(regs['status_write'], status_place), 'B': wdata5}, 'u_regs/irq_clear5_n')
cell('status next, inverted', 'a21oi_1', status_group,
     {'A1': 'u_regs/irq_status[5]', 'A2': 'u_regs/irq_clear5_n', 'B1': 'pos_clip'}, 'u_regs/irq_status5_hold_n')
new_nets.add('u_regs/irq_status[5]')
cell('status next', 'nor2_1', status_group, {'A': 'u_regs/irq_status5_hold_n', 'B': tap(rst_low, status_place)}, 'u_regs/irq_status5_d')
flops.append((cell('irq_status[5]', 'sdfrbpq_1', status_group, {'D': 'u_regs/irq_status5_d'}, 'u_regs/irq_status[5]'), 'regs'))
cell('enable next', 'mux2_1', enable_group,
     {'S': tap(regs['enable_write'], status_place), 'A0': 'u_regs/irq_enable[5]', 'A1': wdata5}, 'u_regs/irq_enable5_m')
new_nets.add('u_regs/irq_enable[5]')
cell('enable next, reset', 'nand2_1', enable_group,
     {'A': tap(rst, status_place), 'B': 'u_regs/irq_enable5_m'}, 'u_regs/irq_enable5_d_n')
cell('enable next', 'inv_1', enable_group, {'A': 'u_regs/irq_enable5_d_n'}, 'u_regs/irq_enable5_d')
flops.append((cell('irq_enable[5]', 'sdfrbpq_1', enable_group, {'D': 'u_regs/irq_enable5_d'}, 'u_regs/irq_enable[5]'), 'regs'))


def flop_named(register):
    return [inst for inst in s.insts if inst.startswith(register + '$') and 'dfrbp' in s.insts[inst][0]][0]


def reroute_d(register):
    """The flop's D pin leaves its net, which is returned for the new gate."""
    inst = flop_named(register)
    old = s.insts[inst][1]['D']
    new = register + '_d_eco'
    moved_pins.append((inst, 'D', old, new))
    added_loads[old] -= 1
    return inst, old, new


irq_flop, irq_old, irq_new = reroute_d('u_regs/cfg_irq')
irq_place = Group(place(irq_flop), ['a21oi_1', 'inv_1'])
cell('interrupt, inverted', 'a21oi_1', irq_place,
     {'A1': 'u_regs/irq_status5_d', 'A2': 'u_regs/irq_enable5_d', 'B1': irq_old}, 'u_regs/cfg_irq_d_n')
cell('interrupt', 'inv_1', irq_place, {'A': 'u_regs/cfg_irq_d_n'}, irq_new)

# Read data. The register mux and the read data register's enable are kept;
# the new terms join at the register's D pin. Bit 5 ORs in the interrupt
# bits on a read of IRQ_STATUS or IRQ_ENABLE, and a read of ID clears bit 0
# and sets bit 1.
read5_flop, read5_old, read5_new = reroute_d('u_regs/s_axi_rdata[5]')
read_place = Group(place(read5_flop), ['mux2_1', 'o21ai_1', 'nand2_1', 'nor2_1'])
cell('status or enable bit', 'mux2_1', read_place,
     {'S': use(registers['u_regs/transfer_addr[2]']), 'A0': 'u_regs/irq_enable[5]', 'A1': 'u_regs/irq_status[5]'}, 'u_regs/irq_read5')
cell('interrupt register read, inverted', 'o21ai_1', read_place,
     {'A1': tap(regs['status_address'], read_place.anchor), 'A2': tap(regs['enable_address'], read_place.anchor),
      'B1': tap(regs['register_read'], read_place.anchor)}, 'u_regs/irq_read_n')
cell('executing out of reset, inverted', 'nand2_1', read_place,
     {'A': use(registers['u_regs/bus_state[6]']), 'B': tap(rst, read_place.anchor)}, 'u_regs/execute_n')
cell('interrupt register read', 'nor2_1', read_place, {'A': 'u_regs/irq_read_n', 'B': 'u_regs/execute_n'}, 'u_regs/irq_read')
cell('bit 5 of an interrupt register read, inverted', 'nand2_1', place(read5_flop),
     {'A': 'u_regs/irq_read', 'B': 'u_regs/irq_read5'}, 'u_regs/rdata5_term_n')
# The old value passes the mux's A1 and the term sets the bit through A0 on a
# tie-high net nearby (a flop's reset tie): one cell in the read data path,
# which has 1.9 ns of slack on route-10
tie_high = [net for net, (inst, pin) in s.drv.items() if s.insts[inst][0] == 'sg13g2_tiehi'
            and distance(place(inst), place(read5_flop)) < 150]
cell('read data 5', 'mux2_1', place(read5_flop),
     {'S': 'u_regs/rdata5_term_n', 'A0': tap(tie_high, place(read5_flop)), 'A1': read5_old}, read5_new)

read0_flop, read0_old, read0_new = reroute_d('u_regs/s_axi_rdata[0]')
id_place = Group(place(read0_flop), ['nand2_1', 'nor2_1', 'mux2_1'])
bit_group = Group(place(flop_named('u_regs/s_axi_rdata[1]')), ['nand2_1'])
cell('ID address read, inverted', 'nand2_1', id_place,
     {'A': tap(regs['id_address'], id_place.anchor), 'B': tap(regs['register_read'], id_place.anchor)}, 'u_regs/id_address_read_n')
cell('ID read', 'nor2_1', id_place, {'A': 'u_regs/id_address_read_n', 'B': tap(regs['execute_low'], id_place.anchor)}, 'u_regs/id_read')
# A read of ID clears bit 0: the mux's A1 stays on its tie-low net, so one
# cell stands in the read data path, which has 1.9 ns of slack on route-10
cell('read data 0', 'mux2_1', id_place, {'S': 'u_regs/id_read', 'A0': read0_old}, read0_new)
read1_flop, read1_old, read1_new = reroute_d('u_regs/s_axi_rdata[1]')
cell('bit 1 of an ID read out of reset, inverted', 'nand2_1', bit_group,
     {'A': 'u_regs/id_read', 'B': tap(rst, bit_group.anchor)}, 'u_regs/rdata1_term_n')
# As bit 5: the old value through A1, the ID term through A0 on a tie-high net
tie_high1 = [net for net, (inst, pin) in s.drv.items() if s.insts[inst][0] == 'sg13g2_tiehi'
             and distance(place(inst), place(read1_flop)) < 150]
cell('read data 1', 'mux2_1', place(read1_flop),
     {'S': 'u_regs/rdata1_term_n', 'A0': tap(tie_high1, place(read1_flop)), 'A1': read1_old}, read1_new)

# Spare choice by place. The groups above give a first choice; a cluster's
# rows lie up to 240 um from its centre and each cluster has one cell of each
# kind, so the cells of one circuit came out up to 700 um apart, with single
# x1 gates driving the long nets (runs/metal-1.rst, pass 15). Each cell now
# moves to the free spare of its function (VARIANTS) that makes its nets
# shortest (spanning tree over the pins, weighted by how weak the driver is,
# and a pin more than HOP um from the rest of its net costing more), and two
# cells of one function swap places, until no move helps. The repeaters
# below then split the nets that still reach over HOP um; the nets that a
# new x1 cell still drives over LONG_NET um are listed.
LONG_NET = 250.0
HOP = 350.0      # longest hop between a net's pins (see the repeaters below)
WEAK = 3.0       # weight of a net driven by a new x1 gate or flop
# Weight of an existing net that gets a new load: its branch loads a driver
# placed for other loads, and at 2 the router's antenna misses of metal-1's
# passes 19 and 20 were all on such branches (net14760, u_regs/net36374)
EXISTING = 6.0
moved_d = {(inst, pin) for inst, pin, old, new in moved_pins}


def new_pin_places():
    """net -> places of the new cells' pins on it, and of moved pins"""
    found = collections.defaultdict(list)
    for role, name, kind, pins in cells:
        for pin, net in pins.items():
            if net is not None and not isinstance(net, TapNet):
                found[net].append(spares[name]['place'])
    for inst, pin, old, new in moved_pins:
        found[new].append(place(inst))
    return found


fixed_places = {}


def fixed_pins(net):
    if net not in fixed_places:
        pins = ([s.drv[net]] if net in s.drv else []) + list(s.loads.get(net, []))
        fixed_places[net] = [place(inst) for inst, pin in pins if (inst, pin) not in moved_d and inst in places]
    return fixed_places[net]


def spanning(points):
    if len(points) < 2:
        return 0.0
    rest = list(points[1:])
    best = [distance(points[0], p) for p in rest]
    total = 0.0
    while rest:
        i = min(range(len(rest)), key=best.__getitem__)
        total += best[i]
        p = rest.pop(i)
        best.pop(i)
        best = [min(b, distance(p, q)) for b, q in zip(best, rest)]
    return total


def driver_kind(net):
    for role, name, kind, pins in cells:
        if pins.get(OUTPUT.get(kind, 'Y')) == net:
            return kind
    return None


# Nets on the paths with the least slack: the read data bits' D nets (1.9 to
# 2.3 ns on route-10) and the interrupt's, which takes the lanes' clips in
# one core_clk period
CRITICAL = 4.0
critical_nets = set()


def weight(net):
    factor = CRITICAL if net in critical_nets else 1.0
    if net in s.drv:
        return EXISTING * factor
    return factor * (1.0 if driver_kind(net) == 'buf_4' else WEAK)


def tap_cost(net, where):
    return EXISTING * min(min((distance(where, p) for p in fixed_pins(c)), default=1e6) for c in net.candidates)


def cell_cost(index, where, new_places):
    role, name, kind, pins = cells[index]
    cost = 0.0
    here = spares[name]['place']
    counts = collections.Counter(net for net in pins.values() if net is not None and not isinstance(net, TapNet))
    for pin, net in pins.items():
        if isinstance(net, TapNet):
            cost += tap_cost(net, where)
    for net, count in counts.items():
        others = list(new_places[net])
        for _ in range(count):
            others.remove(here)
        rest = fixed_pins(net) + others
        cost += weight(net) * spanning(rest + [where] * count)
        # a pin more than a hop from the rest of its net needs a repeater
        if rest:
            cost += 6 * max(0.0, min(distance(where, p) for p in rest) - HOP)
    return cost


def choose_spares():
    """Moves of one cell to a free spare, then swaps of two cells of one kind,
    until neither helps"""
    for sweep in range(30):
        moves = 0
        for index, (role, name, kind, pins) in enumerate(cells):
            if index in fixed_cells:
                continue
            new_places = new_pin_places()
            taken = {c[1] for c in cells}
            kinds = VARIANTS.get(family[index], {kind: None})
            free = [n for n, c in spares.items() if c['cell'] in kinds and (n == name or n not in taken)]
            best = min(free, key=lambda n: (cell_cost(index, spares[n]['place'], new_places), n))
            if best != name and cell_cost(index, spares[best]['place'], new_places) < \
                    cell_cost(index, spares[name]['place'], new_places) - 1e-6:
                cells[index][1] = best
                cells[index][2] = spares[best]['cell']
                moves += 1
        for first in range(len(cells)):
            for second in range(first + 1, len(cells)):
                if family[first] != family[second] or first in fixed_cells or second in fixed_cells:
                    continue
                before = total_cost([first, second])
                cells[first][1:3], cells[second][1:3] = cells[second][1:3], cells[first][1:3]
                if total_cost([first, second]) < before - 1e-6:
                    moves += 1
                else:
                    cells[first][1:3], cells[second][1:3] = cells[second][1:3], cells[first][1:3]
        if not moves:
            return sweep


def total_cost(indices):
    """Cost of every net of the given cells, as placed now"""
    new_places = new_pin_places()
    nets = set()
    cost = 0.0
    for index in indices:
        role, name, kind, pins = cells[index]
        for pin, net in pins.items():
            if isinstance(net, TapNet):
                cost += tap_cost(net, spares[name]['place'])
            elif net is not None:
                nets.add(net)
    for net in nets:
        points = fixed_pins(net) + new_places[net]
        cost += weight(net) * spanning(points)
        for index in indices:
            here = spares[cells[index][1]]['place']
            if net in cells[index][3].values():
                rest = list(points)
                rest.remove(here)
                if rest:
                    cost += 6 * max(0.0, min(distance(here, p) for p in rest) - HOP)
    return cost


def long_weak_nets():
    new_places = new_pin_places()
    found = []
    for role, name, kind, pins in cells:
        if kind == 'buf_4':
            continue
        net = pins[OUTPUT.get(kind, 'Y')]
        length = spanning(fixed_pins(net) + new_places[net])
        if length > LONG_NET and net not in buffered_nets:
            found.append((length, net, role))
    return sorted(found, reverse=True)


buffered_nets = set()
fixed_cells = set()
for inst, pin, old, new in moved_pins:
    if pin == 'D':
        critical_nets.update([old, new])
# and each lane's output clip, at the end of the normalizer's longest paths
for lane in range(4):
    critical_nets.update(found[f'lane{lane} output clip mux'])
    critical_nets.update(f'u_lane{lane}/{net}' for net in ('out_clip', 'clip_d8_n', 'clip_d8'))
critical_nets.update(['u_regs/cfg_irq_d_n'])
first_names = [c[1] for c in cells]
sweeps = choose_spares()
# Taps: each pin takes the nearest copy with room
for role, name, kind, pins in cells:
    for pin, net in list(pins.items()):
        if isinstance(net, TapNet):
            room = [c for c in net.candidates if loads(c) < MAX_FANOUT]
            if not room:
                sys.exit(f'{name}/{pin}: no room on {net.candidates}')
            chosen = min(room, key=lambda c: (min(distance(spares[name]['place'], p) for p in fixed_pins(c)), c))
            added_loads[chosen] += 1
            pins[pin] = chosen


# Repeaters. A long net on one x1 input collects more metal than the
# antenna rule allows (ratios of 236 to 408 against 200 on nets of 300 um
# and more in runs/metal-1.rst, pass 16), and no diode can be added in
# metal. Loads more than HOP um from every pin of their net's near part are
# reached through a chain of spare sg13g2_buf_4 cells, each hop at most HOP
# um where the spares allow, found as the shortest path over the free
# buffers.
# A spare XOR2 with B on its tie, and a MUX2 with S on its tie, are buffers
# too, weaker: they serve where no sg13g2_buf_4 is free in reach
REPEATER_COST = {'buf_4': 30.0, 'xor2_1': 80.0, 'mux2_1': 80.0}
REPEATER_INPUT = {'buf_4': 'A', 'xor2_1': 'A', 'mux2_1': 'A0'}


def hop_path(start, goal, free):
    """Shortest path over the free buffers, a hop over HOP um costing four
    times its excess"""
    nodes = {'start': start, 'goal': goal}
    nodes.update({n: spares[n]['place'] for n in free})
    best = {'start': 0.0}
    back = {}
    todo = {'start'}
    while todo:
        here = min(todo, key=best.__getitem__)
        todo.remove(here)
        if here == 'goal':
            break
        for there, where in nodes.items():
            if there in ('start', here):
                continue
            step = distance(nodes[here], where)
            cost = best[here] + step + 4 * max(0.0, step - HOP) + (0 if there == 'goal' else REPEATER_COST[spares[there]['cell']])
            if cost < best.get(there, 1e18):
                best[there] = cost
                back[there] = here
                todo.add(there)
    path = []
    here = 'goal'
    while back[here] != 'start':
        here = back[here]
        path.append(here)
    if not path and distance(start, goal) > HOP:
        # No chain pays for its detour: the one repeater that most shortens
        # the longer of the two pieces, if it shortens it by a fifth
        one = min(free, key=lambda n: (max(distance(start, nodes[n]), distance(nodes[n], goal)), n))
        if max(distance(start, nodes[one]), distance(nodes[one], goal)) < 0.8 * distance(start, goal):
            path = [one]
    return list(reversed(path))


def far_loads():
    """(net, [(load, place)], near places) for every net with loads far from its near part"""
    found = []
    nets = collections.defaultdict(list)
    sources = collections.defaultdict(list)
    for index, (role, name, kind, pins) in enumerate(cells):
        out = OUTPUT.get(kind, 'Y')
        for pin, net in pins.items():
            if net is None or isinstance(net, TapNet):
                continue
            if pin == out:
                sources[net].append(spares[name]['place'])
            else:
                nets[net].append((('cell', index, pin), spares[name]['place']))
    for number, (inst, pin, old, new) in enumerate(moved_pins):
        nets[new].append((('moved', number, pin), place(inst)))
    for net, pins in sorted(nets.items()):
        near = sources[net] + fixed_pins(net)
        if not near:
            continue
        reach = HOP / 2 if net in avoided['short'] else HOP
        far = [(load, where) for load, where in pins if min(distance(where, p) for p in near) > reach]
        # far loads in different directions get a chain each
        while far:
            group = [item for item in far if distance(item[1], far[0][1]) <= HOP]
            far = [item for item in far if item not in group]
            found.append((net, group, near))
    return found


for round_ in range(3):
    found = far_loads()
    if not found:
        break
    # the nets named short first, then the longest, so that the few spares
    # between the register block's two rows of clusters serve them
    found.sort(key=lambda item: (item[0] not in avoided['short'],
                                 -max(min(distance(w, p) for p in item[2]) for l, w in item[1]), item[0]))
    for net, far, near in found:
        taken = {c[1] for c in cells}
        # a net on a path with little slack takes sg13g2_buf_4 repeaters only
        kinds = ('buf_4',) if net in critical_nets else tuple(REPEATER_COST)
        free = [n for n, c in spares.items() if c['cell'] in kinds and n not in taken]
        goal = (sum(w[0] for l, w in far) / len(far), sum(w[1] for l, w in far) / len(far))
        start = min(near, key=lambda p: distance(p, goal))
        path = hop_path(start, goal, free)
        if not path:
            print(f'{net}: {distance(start, goal):.0f} um to its far loads, no repeater helps')
            continue
        used = {c[1]: c[0] for c in cells}
        source = net
        for number, name in enumerate(path):
            out = f'{net}_r{round_}{number}'
            while out in new_nets:
                out += 'x'
            kind = spares[name]['cell']
            family[len(cells)] = kind
            cells.append([f'repeater {number + 1} of {len(path)} on {net}', name, kind, {REPEATER_INPUT[kind]: source, 'X': out}])
            new_nets.add(out)
            used[name] = cells[-1][0]
            if source == net and net in s.drv:
                added_loads[net] += 1
            fixed_cells.add(len(cells) - 1)
            first_names.append(name)
            source = out
        for (what, number, pin), where in far:
            if what == 'cell':
                cells[number][3][pin] = source
                if net in s.drv:
                    added_loads[net] -= 1
            else:
                inst, pin_, old, new = moved_pins[number]
                moved_pins[number] = (inst, pin_, old, source)
    if round_ < 2:
        sweeps = choose_spares()
print(f'spare choice: {sweeps} sweeps; nets over {LONG_NET:.0f} um still driven by x1 cells: '
      + (', '.join(f'{net} {length:.0f} um' for length, net, role in long_weak_nets()) or 'none'))
print(f'loads still over {HOP:.0f} um from their nets: '
      + (', '.join(f'{net} ({len(far)})' for net, far, near in far_loads()) or 'none'))
rename = dict(zip(first_names, [c[1] for c in cells]))
flops = [(rename[name], domain) for name, domain in flops]
used = {c[1]: c[0] for c in cells}

# Antenna loads. A net that broke the antenna rule in a routed trial, with no
# repeater in reach and no jumper from the global route ('gate' in
# avoid.txt), takes one input of the nearest free spare beside its far load
# as well: the charge that its metal collects during etch is then shared by
# two gates. The spare's other inputs stay on their tie and its output stays
# open, as for any spare in reserve.
ANTENNA_INPUT = {'buf_4': 'A', 'nor2_1': 'A', 'inv_1': 'A', 'xor2_1': 'A', 'mux2_1': 'A0'}
for net in sorted(avoided['gate']):
    on_net = [(index, pin) for index, (role, name, kind, pins) in enumerate(cells)
              for pin, value in pins.items() if value == net and pin != OUTPUT.get(kind, 'Y')]
    drivers = [spares[c[1]]['place'] for c in cells if c[3].get(OUTPUT.get(c[2], 'Y')) == net]
    if not on_net or not drivers:
        sys.exit(f'antenna load: {net} is not a new net with a new load')
    far = max(on_net, key=lambda item: (distance(spares[cells[item[0]][1]]['place'], drivers[0]), item))
    where = spares[cells[far[0]][1]]['place']
    taken = {c[1] for c in cells}
    free = [n for n, c in spares.items() if c['cell'] in ANTENNA_INPUT and n not in taken]
    name = min(free, key=lambda n: (distance(spares[n]['place'], where), n))
    kind = spares[name]['cell']
    family[len(cells)] = kind
    cells.append([f'antenna load on {net}', name, kind, {ANTENNA_INPUT[kind]: net}])
    used[name] = cells[-1][0]
    print(f'{net}: antenna load on {name}/{ANTENNA_INPUT[kind]}, '
          f'{distance(spares[name]["place"], where):.0f} um from {cells[far[0]][1]}/{far[1]}')

# Clock, reset pin, scan enable and chain place of each new flop
clock_sinks = collections.Counter()
for inst, (kind, pins) in s.insts.items():
    if 'dfrbp' in kind or 'lgcp' in kind:
        clock_sinks[pins.get('CLK')] += 1


def clock_root(net):
    for _ in range(64):
        driver = s.drv.get(net)
        if driver is None:
            return 'port'
        inst = driver[0]
        kind = s.insts[inst][0]
        if 'lgcp' in kind:
            return inst.split('/')[0].replace('u_lane', 'lane').replace('u_rls', 'rls')
        if 'clock_mux' in inst:
            return 'regs' if 'cfg' in inst else 'ungated'
        if kind.startswith(('sg13g2_buf', 'sg13g2_inv', 'sg13g2_dlygate')):
            net = s.insts[inst][1]['A']
            continue
        return 'other'
    return 'other'


leaves = collections.defaultdict(list)
for net, count in clock_sinks.items():
    if net in s.drv and s.insts[s.drv[net][0]][0].startswith('sg13g2_buf'):
        leaves[clock_root(net)].append(net)

chain_of = {}
for line in open(args.chains):
    chain, name = line.split()
    chain_of[name.replace('\\', '')] = int(chain)

taken_links = set(avoided['follower'])
clock_added = collections.Counter()
for name, domain in flops:
    where = spares[name]['place']
    # Every load counts, the tree's dummy loads (clkload*) too: counting
    # flops alone gave six leaves nine loads (runs/metal-1.rst)
    room = [net for net in leaves[domain] if len(s.loads[net]) + clock_added[net] < MAX_FANOUT
            and net not in avoided['leaf']]
    leaf = min(room, key=lambda net: distance(net_place(net), where))
    clock_added[leaf] += 1
    # Next flop on a chain of the same clock domain, nearest, whose scan
    # input net is one the new flop can take over
    best = None
    for inst, (kind, pins) in s.insts.items():
        if 'sdfrbpq' not in kind or inst.startswith('spare_') or inst in taken_links:
            continue
        if inst not in chain_of or clock_root(pins['CLK']) != domain:
            continue
        scan_net = pins['SCD']
        if scan_net not in s.drv or loads(pins['SCE']) >= MAX_FANOUT:
            continue
        cost = distance(place(inst), where) + distance(net_place(scan_net), where)
        if best is None or cost < best[0]:
            best = (cost, inst, scan_net)
    _, follower, scan_net = best
    taken_links.add(follower)
    out = [pins for role, spare_name, kind, pins in cells if spare_name == name][0]['Q']
    moved_pins.append((follower, 'SCD', scan_net, out))
    scan_enable = s.insts[follower][1]['SCE']
    if loads(scan_enable) >= MAX_FANOUT:
        sys.exit(f'{name}: scan enable {scan_enable} of {follower} is full')
    added_loads[scan_enable] += 1
    reset_tie = s.insts[follower][1]['RESET_B']
    pins = [pins for role, spare_name, kind, pins in cells if spare_name == name][0]
    pins.update(CLK=leaf, SCD=scan_net, SCE=scan_enable, RESET_B=reset_tie)
    print(f'{name}: clock {leaf} ({len(s.loads[leaf])} loads), chain {chain_of[follower]} before {follower}, '
          f'{distance(place(follower), where):.0f} um')

# Fanout of every net touched
for net in list(added_loads):
    if net in s.drv and loads(net) > MAX_FANOUT:
        sys.exit(f'{net}: {loads(net)} loads')

with open(args.edits, 'w') as out:
    out.write('# Generated by eco/pos_clip/plan.py from release 1.3\'s routed netlist; do not edit\n')
    for net in sorted(new_nets):
        if net not in s.drv:
            out.write(f'net\t{net}\n')
    for index, (role, name, kind, pins) in enumerate(cells):
        for pin, net in sorted(physical_pins(index).items()):
            if net is None:
                continue
            out.write(f'connect\t{name}\t{pin}\t{net}\n')
    for inst, pin, old, new in moved_pins:
        out.write(f'connect\t{inst}\t{pin}\t{new}\n')
# The chain list after the change: each new flop in front of its follower,
# for the scan flush to check the netlist against
if args.chains_out:
    before = {inst: name for inst, pin, old, new in moved_pins if pin == 'SCD'
              for name, (kind, pins) in [(spare_name, (k, p)) for role, spare_name, k, p in cells]
              if pins.get('Q') == new}
    with open(args.chains_out, 'w') as out:
        for line in open(args.chains):
            chain, name = line.split()
            plain = name.replace('\\', '')
            if plain in before:
                out.write(f'{chain} {before[plain]}\n')
            out.write(line)

with open(args.record, 'w') as out:
    out.write('# Generated by eco/pos_clip/plan.py: the spare cells the change uses and the pins it moves\n')
    out.write('# spare\tcell\tcluster\tregion\trole\tpins\n')
    for index, (role, name, kind, pins) in enumerate(cells):
        connections = ' '.join(f'{pin}={net}' for pin, net in sorted(physical_pins(index).items()) if net is not None)
        out.write(f"{name}\t{kind}\t{spares[name]['cluster']}\t{spares[name]['region']}\t{role}\t{connections}\n")
    for inst, pin, old, new in moved_pins:
        out.write(f'{inst}\t-\t-\t-\tpin moved\t{pin}: {old} -> {new}\n')
print(f'{len(cells)} spare cells, {len(moved_pins)} pins moved, {len(new_nets)} new nets')
