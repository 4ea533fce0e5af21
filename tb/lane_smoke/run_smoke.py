#!/usr/bin/env python3
# ============================================================================
# run_smoke.py  Random-image smoke test of the solver lane
# ============================================================================
"""Builds the lane with Verilator, runs random images through it and compares
every step with lane_reference.Lane. Exit status 1 on any mismatch."""

import argparse
import os
import random
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lane_reference import Lane, signed  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..'))
BUILD = os.environ.get('LANE_SMOKE_BUILD', os.path.join(ROOT, 'build', 'lane', 'smoke'))
SOURCES = ['lane_shift.sv', 'lane_divider.sv', 'lane_multiplier.sv', 'lane_quad.sv', 'lane_mac.sv', 'lane_monitor.sv',
           'lane_records.sv', 'lane_sequencer.sv', 'solver_lane.sv']


def build():
    os.makedirs(BUILD, exist_ok=True)
    rtl = os.environ.get('LANE_RTL', os.path.join(ROOT, 'rtl', 'lane'))
    files = [os.path.join(rtl, f) for f in SOURCES]
    files.append(os.path.join(ROOT, 'tb', 'common', 'mult18x18d_model.sv'))
    files.append(os.path.join(ROOT, 'tb', 'lane_smoke', 'lane_smoke_tb.sv'))
    cmd = ['verilator', '--binary', '--timing', '-j', '3', '-Wno-fatal', '-Wno-lint', '-Wno-style', '-Wno-TIMESCALEMOD',
           '--top-module', 'lane_smoke_tb', '-Mdir', os.path.join(BUILD, 'obj')] + files
    done = subprocess.run(cmd, capture_output=True, text=True)
    if done.returncode:
        print(done.stdout[-4000:], done.stderr[-4000:])
        sys.exit(1)
    return os.path.join(BUILD, 'obj', 'Vlane_smoke_tb')


def word18(v):
    return v & 0x3FFFF


def descriptor(role, index, sh):
    return (role << 14) | (index << 10) | (sh << 5)


class Case:
    """A random image: sets, quads, coefficients, topology, hints."""

    def __init__(self, rng, n, m, batch_code, monitors, outputs, switches, retry_limit, budget, band,
                 coeff_bits=12, state_shift=(10, 22)):
        self.n, self.m = n, m
        self.w = n + 2 * m
        self.batch_code = batch_code
        self.B = 1 << batch_code
        self.retry_limit = retry_limit
        self.budget = budget
        self.band = band
        self.coeff = [[0] * 1024 for _ in range(24)]
        sets = 32 >> batch_code
        used_sets = min(sets, 4)
        self.monitor_quads = 0
        for c in range(used_sets):
            self.monitor_quads_used = [0] * self.B
            quads = []
            for i in range(0, n, 2):
                quads.append(('state', list(range(i, min(n, i + 2)))))
            for o in range(0, outputs, 2):
                quads.append(('out', list(range(o, min(outputs, o + 2)))))
            live = [k for k in monitors if rng.random() < 0.8]
            for k in live:
                quads.append(('mon', k))
            for slot, quad in enumerate(quads):
                b, q = divmod(slot, 6)
                if b >= self.B:
                    break
                block = (c * self.B + b) * 32
                rows = []
                if quad[0] == 'state':
                    for i in quad[1]:
                        rows += [(1, i, rng.randint(*state_shift), coeff_bits), (8, i, rng.randint(*state_shift), coeff_bits)]
                elif quad[0] == 'out':
                    for o in quad[1]:
                        rows += [(6, o, rng.randint(4, 20), coeff_bits), (7, o, rng.randint(8, 24), coeff_bits)]
                else:
                    sh = rng.randint(0, 12)
                    rows = [(2, quad[1], rng.randint(4, 20), coeff_bits), (3, quad[1], sh, coeff_bits),
                            (4, quad[1], sh, coeff_bits), (5, quad[1], sh, 9)]
                if quad[0] == 'mon':
                    self.monitor_quads_used[b] += 1
                for r, (role, index, sh, bits) in enumerate(rows):
                    p = 4 * q + r
                    self.coeff[p][block + 31] = descriptor(role, index, sh)
                    for j in range(self.w):
                        lim = (1 << (bits - 1)) - 1
                        self.coeff[p][block + j] = word18(rng.randint(-lim - 1, lim))
            self.monitor_quads = max([self.monitor_quads] + self.monitor_quads_used)
        self.topology = [0] * 4096
        for s in range(4096):
            if switches and rng.random() < 0.05:
                continue
            self.topology[s] = 32 | (s ^ (s >> 4) ^ (s >> 8)) % used_sets
        self.gate_map = [4 + g if g < 4 and switches else 15 for g in range(8)]
        self.hints = [0] * 12
        if switches:
            for k in range(0, 4):
                self.hints[k] = (rng.choice([0, 1 << ((k + 1) % 4)]) << 12) | rng.choice([0, 1 << ((k + 2) % 4)])
            for k in range(4, 8):
                off = rng.choice([0, 1 << (k - 4)])
                on = rng.choice([0, 1 << (k - 4)])
                self.hints[k] = (1 << 28 if rng.random() < 0.5 else 0) | ((k - 4) << 24) | (on << 12) | off
        self.switch_init = rng.randrange(4096) & (0xFF if switches else 0)
        while switches and not self.topology[self.switch_init] & 32:
            self.switch_init = rng.randrange(256)
        self.states = [rng.randint(-(1 << 34), 1 << 34) for _ in range(n)]

    def image(self, f):
        shape = (self.n | self.m << 4 | self.w << 8 | self.batch_code << 14 | self.retry_limit << 16
                 | self.monitor_quads << 20 | self.budget << 24)
        f.write('W 000008 %08x\n' % shape)
        f.write('W 00000c %08x\n' % self.band)
        f.write('W 000018 %08x\n' % 0x0055AA)
        gm = 0
        for g in range(8):
            gm |= self.gate_map[g] << (4 * g)
        f.write('W 00001c %08x\n' % gm)
        for k in range(12):
            f.write('W %06x %08x\n' % (0x40 + 4 * k, self.hints[k]))
        f.write('W 000010 %08x\n' % self.switch_init)
        for i, x in enumerate(self.states):
            x &= (1 << 36) - 1
            f.write('W %06x %08x\n' % (0x010000 + 8 * i, x & 0xFFFFFFFF))
            f.write('W %06x %08x\n' % (0x010004 + 8 * i, x >> 32))
        for s in range(4096):
            if self.topology[s]:
                f.write('W %06x %08x\n' % (0x200000 + 4 * s, self.topology[s]))
        for p in range(24):
            for a in range(1024):
                if self.coeff[p][a]:
                    f.write('W %06x %08x\n' % (0x100000 + 4 * (p * 1024 + a), self.coeff[p][a]))


def run_case(binary, name, case, steps, rng, record_rate, source_scale):
    probes = [(p, a) for p in (0, 5, 13, 23) for a in (31, 0, 33, 63)]
    os.makedirs(os.path.join(BUILD, name), exist_ok=True)
    script = os.path.join(BUILD, name, 'script.txt')
    result = os.path.join(BUILD, name, 'result.txt')
    lane = Lane(case.n, case.m, case.w, case.batch_code, case.retry_limit, case.budget, case.band,
                case.gate_map, case.hints, case.switch_init, case.coeff, case.topology, case.states,
                case.monitor_quads)
    expected = []
    with open(script, 'w') as f:
        case.image(f)
        f.write('W 000000 00000005\n')
        u = [rng.randint(-source_scale, source_scale) for _ in range(4)]
        for k in range(steps):
            un = [x + rng.randint(-source_scale // 8, source_scale // 8) for x in u]
            du = [un[j] - u[j] for j in range(4)]
            recs = []
            sample = -1
            while rng.random() < record_rate and sample < 140:
                sample = rng.randint(sample + 1, min(149, sample + 60))
                recs.append((1 if rng.random() < 0.05 else 0, sample, rng.randrange(16)))
            f.write('S %d %d %s %s\n' % (k, len(recs), ' '.join('%09x' % (x & (1 << 36) - 1) for x in u),
                                         ' '.join('%09x' % (x & (1 << 36) - 1) for x in du)))
            for r in recs:
                f.write('%d %d %x\n' % r)
            expected.append(lane.step(recs, u, du))
            u = un
        f.write('Q\n')
        for i in range(case.n):
            f.write('R %06x\nR %06x\n' % (0x010000 + 8 * i, 0x010004 + 8 * i))
        f.write('X 000008 00000000\n')
        f.write('W 000000 00000000\nQ\n')
        for i in range(case.n):
            f.write('R %06x\nR %06x\n' % (0x010000 + 8 * i, 0x010004 + 8 * i))
        for a in range(0x80, 0xB4, 4):
            f.write('R %06x\n' % a)
        f.write('R 000004\n')
        probes = [(p, a) for p in (0, 5, 13, 23) for a in (31, 0, 33, 63)]
        for p, a in probes:
            f.write('R %06x\n' % (0x100000 + 4 * (p * 1024 + a)))
        for e in (0, 1, 255, 4095):
            f.write('R %06x\n' % (0x200000 + 4 * e))
        for o in range(4):
            f.write('R %06x\nR %06x\n' % (0x020000 + 8 * o, 0x020004 + 8 * o))
        f.write('X 000008 00000000\nX 180000 00000000\n')
    subprocess.run([binary, '+script=' + script, '+result=' + result], check=True, stdout=subprocess.DEVNULL)
    outputs, reads, cycles, refusals = [], [], [], []
    assertion_errors = None
    with open(result) as f:
        for line in f:
            p = line.split()
            if p[0] == 'O':
                outputs.append([signed(int(x, 16), 36) for x in p[2:6]])
                cycles.append(int(p[6]))
            elif p[0] == 'R':
                reads.append((int(p[1], 16), int(p[2], 16), int(p[3], 16)))
            elif p[0] == 'A':
                assertion_errors = int(p[1])
                if assertion_errors:
                    print('  %s %d testbench assertions failed' % (name, assertion_errors))
            elif p[0] == 'X':
                refusals.append(int(p[2], 16))
            elif p[0] == 'WSTATUS':
                print('  write refused', line.strip())
    errors = 0
    if assertion_errors is None:
        errors += 1
        print('  %s assertion summary missing' % name)
    elif assertion_errors:
        errors += assertion_errors
    if len(outputs) != steps:
        print('  %s: %d steps finished, %d expected' % (name, len(outputs), steps))
        errors += 1
    for k, (got, exp) in enumerate(zip(outputs, expected)):
        if cycles[k] != exp['cycles']:
            errors += 1
            if errors < 6:
                print('  %s step %d cycles %d expected %d (cut %s, events %d)' % (name, k, cycles[k], exp['cycles'],
                                                                              exp['cut'], exp['events']))
        if got != exp['out']:
            errors += 1
            if errors < 6:
                print('  %s step %d outputs %s expected %s (cut %s, events %d)' % (name, k, got, exp['out'],
                                                                               exp['cut'], exp['events']))
    halted_states = reads[2 * case.n:4 * case.n]
    for i in range(case.n):
        lo, hi = halted_states[2 * i][1], halted_states[2 * i + 1][1]
        got = signed((hi & 0xF) << 32 | lo, 36)
        if got != lane.x[i]:
            errors += 1
            print('  %s state %d %d expected %d' % (name, i, got, lane.x[i]))
    names = ['steps', 'events', 'gate_events', 'diode_events', 'retries', 'cut_fourth', 'cut_retry',
             'cut_cycles', 'invalid', 'shoot', 'cycles_last', 'cycles_max']
    counter_reads = reads[4 * case.n:4 * case.n + 13]
    for nm, (_, value, _) in zip(names, counter_reads):
        if value != lane.counters[nm]:
            errors += 1
            print('  %s counter %s %d expected %d' % (name, nm, value, lane.counters[nm]))
    output_reads = reads[-8:]
    reads = reads[:-8]
    for o in range(4):
        got = signed((output_reads[2 * o + 1][1] & 0xF) << 32 | output_reads[2 * o][1], 36)
        if got != lane.out[o]:
            errors += 1
            print('  %s OUTPUT[%d] read %d expected %d' % (name, o, got, lane.out[o]))
    memory_reads = reads[-20:]
    reads = reads[:-20]
    for (address, value, status_code), (p, a) in zip(memory_reads[:16], probes):
        if status_code != 0 or value != case.coeff[p][a]:
            errors += 1
            print('  %s COEFF p%d a%d read %x status %x expected %x' % (name, p, a, value, status_code, case.coeff[p][a]))
    for (address, value, status_code), e in zip(memory_reads[16:], (0, 1, 255, 4095)):
        if status_code != 0 or value != case.topology[e]:
            errors += 1
            print('  %s TOPOLOGY %d read %x expected %x' % (name, e, value, case.topology[e]))
    status = reads[-1][1]
    if (status >> 8 & 0xFF) != lane.fault_cause:
        errors += 1
        print('  %s fault cause %d expected %d' % (name, status >> 8 & 0xFF, lane.fault_cause))
    if refusals != [0x04, 0x00, 0x02]:
        errors += 1
        print('  %s register statuses %s expected [4, 0, 2]' % (name, refusals))
    summary = {nm: lane.counters[nm] for nm in names}
    print('%s: %s, %s' % (name, 'PASS' if errors == 0 else 'FAIL (%d)' % errors, summary))
    return errors


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument('--seed', type=int, default=1)
    ap.add_argument('--steps', type=int, default=30)
    ap.add_argument('--only', default='')
    args = ap.parse_args()
    binary = build()
    rng = random.Random(args.seed)
    cases = {
        'plain': dict(n=2, m=1, batch_code=0, monitors=[], outputs=4, switches=False, retry_limit=2,
                      budget=255, band=0, record_rate=0.0),
        'events': dict(n=4, m=2, batch_code=0, monitors=[0, 1, 2, 3], outputs=2, switches=True,
                       retry_limit=2, budget=255, band=1 << 20, record_rate=0.6),
        'budget': dict(n=3, m=1, batch_code=0, monitors=[0, 2], outputs=4, switches=True,
                       retry_limit=1, budget=90, band=1 << 18, record_rate=0.7),
        'batches': dict(n=5, m=2, batch_code=1, monitors=[0, 1, 2, 3], outputs=4, switches=True,
                        retry_limit=3, budget=255, band=1 << 20, record_rate=0.5),
    }
    errors = 0
    for name, cfg in cases.items():
        if args.only and name not in args.only.split(','):
            continue
        rate = cfg.pop('record_rate')
        case = Case(rng, **cfg)
        errors += run_case(binary, name, case, args.steps, rng, rate, 1 << 33)
    sys.exit(1 if errors else 0)


if __name__ == '__main__':
    main()
