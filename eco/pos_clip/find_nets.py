#!/usr/bin/env python3
"""Nets of release 1.3's routed netlist that equal the functions the POS_CLIP
change needs, found by simulation on biased random vectors."""
import argparse
import json
import sys

import numpy as np

import netsim
from netsim import pack, unpack, WORDS, VECTORS as N

parser = argparse.ArgumentParser()
parser.add_argument('--netlist', required=True)
parser.add_argument('--liberty', required=True)
parser.add_argument('--out', required=True)
args = parser.parse_args()

design = netsim.Netlist(netsim.read_verilog(args.netlist), args.liberty)
qm = design.register_outputs()
# Test inputs held as in functional mode
PORTS = {'port_test_mode_tree_1_2_net': 0, 'test_mode': 0, 'scan_en': 0}
found = {'generated': "by eco/pos_clip/find_nets.py from release 1.3's routed netlist; do not edit"}
values = {}


def run(sources):
    global values
    forced = dict(sources)
    for net, level in PORTS.items():
        forced[net] = pack(np.full(N, bool(level)))
    values = design.simulate(forced)
    return values


def bits(values, net):
    return unpack(values[net])


def hits(target, prefix=''):
    return [[net, sign] for net, sign in design.match(values, pack(target)) if net.startswith(prefix)]

for lane in range(4):
    rng = np.random.default_rng(7 + lane)
    P = f'u_lane{lane}/u_normalizer/'
    shift = rng.integers(0, 16, N)
    limit = (65535 * (2 ** np.minimum(shift, 10))).astype(np.int64)
    step = np.choose(rng.integers(0, 4, N), [np.ones(N, dtype=np.int64), np.full(N, 7), np.full(N, 255), (1 << (shift % 11)).astype(np.int64)])
    off = rng.integers(-4, 5, N) * step
    prod = np.where(rng.integers(0, 2, N) == 1, -limit - 2 * (2 ** np.minimum(shift, 10)) + off, limit + off)
    prod = np.clip(np.where(rng.random(N) < 0.8, prod, rng.integers(-2**28, 2**28, N)), -2**28, 2**28 - 1)
    empty = rng.integers(0, 2, N)
    scaled = np.clip(rng.integers(-2**17, 2**17, N) // rng.choice([1, 2, 4], N), -2**18, 2**18 - 1)
    offset = rng.integers(-2**15, 2**15, N)
    src = {qm[P + 'empty_s5']: pack(empty)}
    u = prod & ((1 << 29) - 1)
    for i in range(29): src[qm[P + f'product_s5[{i}]']] = pack((u >> i) & 1)
    for i in range(4): src[qm[P + f'shift_s5[{i}]']] = pack((shift >> i) & 1)
    for i in range(19): src[qm[P + f'scaled_s7[{i}]']] = pack((scaled >> i) & 1)
    for i in range(16): src[qm[P + f'offset_s7[{i}]']] = pack((offset >> i) & 1)
    values = run(src)
    sh = np.minimum(shift, 10)
    above = (shift <= 10) & (prod >= (65535 << sh))
    below = (shift <= 10) & (prod < -(65537 << sh))
    gained = (scaled + 1) >> 1
    gained = ((gained + 2**17) % 2**18) - 2**17
    corr = gained + offset
    over = corr > 32767; under = corr < -32768
    found[f'lane{lane} above'] = hits(above, f'u_lane{lane}/')
    found[f'lane{lane} below'] = hits(below, f'u_lane{lane}/')
    over_low = [n for n, sg in hits(over, f'u_lane{lane}/') if sg == '-']
    under_low = [n for n, sg in hits(under, f'u_lane{lane}/') if sg == '-']
    # the gates that end both compares share the sign input
    mux = None
    for a in over_low:
        ga = design.cells[design.driver[a][0]][1]
        for b in under_low:
            gb = design.cells[design.driver[b][0]][1]
            shared = set(v for k, v in ga.items() if k not in ('Y',)) & set(v for k, v in gb.items() if k not in ('Y',))
            for sign in shared:
                over_term = [v for k, v in ga.items() if k != 'Y' and v != sign]
                under_term = [v for k, v in gb.items() if k != 'Y' and v != sign]
                if len(over_term) != 1 or len(under_term) != 1: continue
                m = np.where(bits(values, sign), bits(values, under_term[0]), bits(values, over_term[0]))
                if (m == (over | under)).all():
                    mux = [sign, over_term[0], under_term[0]]
    if mux is None: sys.exit(f'lane {lane}: no mux for the output clip')
    found[f'lane{lane} output clip mux'] = mux

    # The output mask's next value, core reset and running_q, is the D net
    # of output_open
    running = rng.random(N) < 0.5
    reset_low = rng.random(N) < 0.8
    run({qm[f'u_lane{lane}/running']: pack(running), 'core_rst_n_sync': pack(reset_low)})
    found[f'lane{lane} output mask next'] = hits(running & reset_low, f'u_lane{lane}/')
    print(lane, 'above', len(found[f'lane{lane} above']), 'below', len(found[f'lane{lane} below']), 'mux', mux, 'hits', above.mean(), below.mean(), over.mean(), under.mean())

rng = np.random.default_rng(11)
R = 'u_regs/'
picks = np.array([0x000, 0x011, 0x012, 0x010, 0x013, 0x001, 0x111, 0x411, 0x412, 0x400, 0x051, 0x052, 0x040])
addr = np.where(rng.random(N) < 0.7, picks[rng.integers(0, len(picks), N)], rng.integers(0, 2**14, N))
addr = np.where(rng.random(N) < 0.2, addr & 0xff | (rng.integers(0, 64, N) << 8), addr)
# bus_state is one-hot; any mix of its bits is drawn too, because the
# equivalence check compares the next states in every state
state = np.where(rng.random(N) < 0.5, 1 << np.where(rng.random(N) < 0.5, 6, rng.integers(0, 7, N)), rng.integers(0, 128, N))
write = rng.integers(0, 2, N) == 1
wstrb = np.where(rng.random(N) < 0.7, 15, rng.integers(0, 16, N))
wdata = rng.integers(0, 2**32, N, dtype=np.int64)
core = rng.integers(0, 2, N)
rst = rng.random(N) < 0.8
src = {}
for i in range(14): src[qm[R + f'transfer_addr[{i+2}]']] = pack((addr >> i) & 1)
for k in range(7): src[qm[R + f'bus_state[{k}]']] = pack((state >> k) & 1)
src[qm[R + 'bank_req_write']] = pack(write)
for i in range(4): src[qm[R + f'bank_req_wstrb[{i}]']] = pack((wstrb >> i) & 1)
for i in range(32): src[qm[R + f'bank_req_wdata[{i}]']] = pack((wdata >> i) & 1)
src['core_rst_n_sync'] = pack(core); src['cfg_rst_n_sync'] = pack(rst)
run(src)
A = addr; ex = ((state >> 6) & 1) == 1; space = (A >> 8) == 0; full = wstrb == 15
T = dict(status_write=ex & (A == 0x11) & write & full, enable_write=ex & (A == 0x12) & write & full,
         id_address=(A & 0xff) == 0, execute=ex, status_address=(A & 0xff) == 0x11, enable_address=(A & 0xff) == 0x12,
         register_read=~write & space, rst=rst)
regs = {}
for name, t in T.items():
    h = design.match(values, pack(t))
    regs[name] = [n for n, sg in h if sg == '+']
    print(name, regs[name])
regs['rst_low'] = [n for n, sg in design.match(values, pack(rst)) if sg == '-']
regs['execute_low'] = [n for n, sg in design.match(values, pack(ex)) if sg == '-']
print('execute_low', regs['execute_low'])
print('rst_low', regs['rst_low'])
found['regs'] = regs
with open(args.out, 'w') as out:
    json.dump(found, out, indent=1)
