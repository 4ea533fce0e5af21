# ============================================================================
# lane_reference.py  Step reference for the lane smoke test
# ============================================================================
"""Integer model of one solver lane, written from the lane algorithm and the
decisions of the lane microarchitecture, used only by the smoke test."""

import os

DEBUG = bool(os.environ.get('LANE_DEBUG'))
MASK36 = (1 << 36) - 1
MAX36 = (1 << 35) - 1
MIN36 = -(1 << 35)

ROLE_STATE, ROLE_KROW, ROLE_CHI, ROLE_CLO, ROLE_CEXT, ROLE_OUT, ROLE_KOUT, ROLE_CURV = 1, 2, 3, 4, 5, 6, 7, 8


def sat36(v):
    return MAX36 if v > MAX36 else MIN36 if v < MIN36 else v


def round16(p):
    return (p + (1 << 15)) >> 16


def signed(v, bits):
    v &= (1 << bits) - 1
    return v - (1 << bits) if v >> (bits - 1) else v


def operand_round(v):
    h = (v + (1 << 17)) >> 18
    return max(-(1 << 17), min((1 << 17) - 1, h))


def row_result(acc, sh):
    if sh <= 8:
        return sat36(acc << (8 - sh))
    return sat36((acc + (1 << (sh - 9))) >> (sh - 8))


def record_time(k):
    return (k * 65536 + 75) // 150


class Lane:
    def __init__(self, n, m, w, batch_code, retry_limit, cycle_budget, band, gate_map, hints,
                 switch_init, coeff, topology, states, monitor_quads=6):
        self.monitor_quads = monitor_quads
        self.n, self.m, self.w = n, m, w
        self.B = 1 << batch_code
        self.retry_limit = retry_limit
        self.cycle_budget = cycle_budget
        self.band = band
        self.gate_map = gate_map
        self.hints = hints
        self.coeff = coeff            # coeff[p][address], raw 18-bit words
        self.topology = topology      # 4096 six-bit entries
        self.x = [states[i] if i < len(states) else 0 for i in range(16)]
        self.s = switch_init
        self.fallback_s = switch_init
        self.fallback_c = 0
        self.out = [0] * 4
        self.counters = dict(steps=0, events=0, gate_events=0, diode_events=0, retries=0,
                             cut_fourth=0, cut_retry=0, cut_cycles=0, invalid=0, shoot=0,
                             cycles_last=0, cycles_max=0)
        self.fault_cause = 0

    # ------------------------------------------------------------------ passes
    def word(self, p, c, b, col):
        return signed(self.coeff[p][((c * self.B + b) & 31) * 32 + col], 18)

    def evaluate(self, c, v, batches=None):
        """Rows of set c at operand vector v. Returns state, output and monitor results."""
        dx, out0, dout, rows = {}, {}, {}, {}
        monitors = []
        for b in (range(self.B) if batches is None else batches):
            batch_monitors = []
            for q in range(6):
                desc = [self.coeff[4 * q + r][((c * self.B + b) & 31) * 32 + 31] for r in range(4)]
                role = [d >> 14 & 15 for d in desc]
                index = [d >> 10 & 15 for d in desc]
                sh = [d >> 5 & 31 for d in desc]
                acc = [0] * 4
                for r in range(4):
                    for j in range(self.w):
                        cw = self.word(4 * q + r, c, b, j)
                        if role[r] in (ROLE_CHI, ROLE_CEXT):
                            op = v[j] >> 18
                        elif role[r] == ROLE_CLO:
                            op = (v[j] >> 1) & ((1 << 17) - 1)
                        else:
                            op = operand_round(v[j])
                        acc[r] += cw * op
                for r in range(4):
                    if b == 0:
                        rows[4 * q + r] = row_result(acc[r], sh[r])
                    if b == 0 and role[r] == ROLE_STATE:
                        dx[(4 * q + r)] = (index[r], row_result(acc[r], sh[r]))
                    if b == 0 and role[r] in (ROLE_OUT, ROLE_KOUT):
                        (out0 if role[r] == ROLE_OUT else dout)[4 * q + r] = (index[r], row_result(acc[r], sh[r]))
                if role[0] == ROLE_KROW:
                    z = acc[1] * (1 << 17) + acc[2] + acc[3] * (1 << 8)
                    y0 = sat36((z + (1 << (8 + sh[1]))) >> (9 + sh[1]))
                    dy = row_result(acc[0], sh[0])
                    batch_monitors.append((index[0], y0, dy))
            monitors.append(batch_monitors)
        self.rows = rows
        return (dx, rows), out0, dout, monitors

    def state_slope(self, dx, i):
        dx, rows = dx
        for p in sorted(dx):
            if dx[p][0] == i:
                return dx[p][1], rows.get(p | 1, 0)
        return 0, 0

    def move(self, x, dx, i, f):
        slope, curve = self.state_slope(dx, i)
        g = round16(f * (65536 - f))
        result = sat36(x + round16(slope * f) - round16(curve * g))
        if DEBUG:
            print('  MOVE i=%d x=%d slope=%d curve=%d f=%d g=%d -> %d' % (i, x, slope, curve, f, g, result))
        return result

    def output_pair(self, out0, dout, o):
        for p in sorted(out0):
            if p % 2 == 0 and out0[p][0] == o:
                return out0[p][1], dout[p + 1][1] if (p + 1) in dout else 0
        return 0, 0

    # ------------------------------------------------------------------ switches
    def gate_apply(self, s, gate):
        driven = s
        for g in range(8):
            t = self.gate_map[g]
            if t < 12:
                driven = (driven & ~(1 << t)) | (((gate >> g) & 1) << t)
        set_mask = clear_mask = 0
        for k in range(12):
            h = self.hints[k]
            own_on = (h >> 28 & 1) and (s >> (h >> 24 & 15) & 1)
            if (s >> k & 1) and not (driven >> k & 1) and not own_on:
                set_mask |= h & 0xFFF
            if not (s >> k & 1) and (driven >> k & 1):
                clear_mask |= h >> 12 & 0xFFF
        return (driven | set_mask) & ~clear_mask & 0xFFF

    def lookup(self, s):
        e = self.topology[s]
        return bool(e >> 5 & 1), e & 31

    # ------------------------------------------------------------------ costs
    def early(self):
        return self.B == 1 and self.n >= 1

    def event_delay(self):
        nm = self.n + self.m
        return 7 if nm <= 6 else max(9, nm + 1)

    def reload(self):
        return self.w + 3 if self.B > 1 else 0

    # ------------------------------------------------------------------ step
    def step(self, records, u0, du):
        n, m, w = self.n, self.m, self.w
        if DEBUG:
            print('STEP n=%d' % n)
        nf = n + 4
        cnt = self.counters
        start_x = list(self.x[:n])
        duv = [sat36(d * 256) for d in du[:m]]
        v = self.x[:n] + list(u0[:m]) + duv
        s = self.s
        valid, c = self.lookup(s)
        if not valid:
            s, c = self.fallback_s, self.fallback_c
            cnt['invalid'] += 1
            self.fault(1)
        t = 0
        events = 0
        retries = 0
        cut = None
        accepted = None          # (s, c, v, t)
        results_ok = False
        results = None
        rec = 0
        issue = 1
        publish = None
        finish_start = None

        while True:
            dx, out0, dout, monitors = self.evaluate(c, v)
            results = (dx, out0, dout)
            results_ok = False
            cycle = issue
            inconsistent = 0
            any_incons = False
            best = None
            for bm in monitors:
                crossing = []
                batch_incons = False
                for (k, y0, dy) in bm:
                    on = s >> k & 1
                    forbidden = y0 < 0 if on else y0 > 0
                    slope_forbidden = dy < 0 if on else dy > 0
                    if forbidden and (abs(y0) > self.band or slope_forbidden):
                        inconsistent |= 1 << k
                        batch_incons = True
                    y1 = y0 + dy
                    if (on and y0 >= 0 and y1 < 0) or (not on and y0 <= 0 and y1 > 0):
                        crossing.append((k, y0, dy))
                divide = crossing and not any_incons and not batch_incons
                any_incons = any_incons or batch_incons
                cycle += w + len(bm) + 11
                if divide:
                    for (k, y0, dy) in crossing:
                        cycle += 9
                        tau = min(65535, abs(y0) * 65536 // abs(dy))
                        if t + tau < 65536 and (best is None or (tau, k) < best):
                            best = (tau, k)
            decide = cycle
            if DEBUG:
                for bm in monitors:
                    for mon in bm:
                        print('  MON idx=%d y0=%d dy=%d' % mon)
                print('DECIDE cycle=%d incons=%d best=%s t=%d s=%03x set=%d' % (decide, any_incons, best, t, s, c))
            if any_incons:
                retries += 1
                cnt['retries'] += 1
                if retries > self.retry_limit:
                    cut = 'retry'
                    cnt['cut_retry'] += 1
                    self.fault(2)
                    finish_start = decide + 1
                    break
                s2 = s ^ inconsistent
                ok, c2 = self.lookup(s2)
                if ok:
                    s, c = s2, c2
                else:
                    cnt['invalid'] += 1
                    self.fault(1)
                    s, c = (accepted[0], accepted[1]) if accepted else (self.fallback_s, self.fallback_c)
                issue = decide + 3
                if self.check_fail(issue):
                    cut = 'cycles'
                    finish_start = issue
                    break
                continue

            accepted = (s, c, list(v), t)
            results_ok = self.B == 1
            edge = None
            if rec < len(records):
                edge = max(0, record_time(records[rec][1]) - t)
            if edge is not None and (best is None or edge <= best[0]):
                winner = ('G', edge, None)
            elif best is not None:
                winner = ('D', best[0], best[1])
            else:
                winner = None
            if winner is not None and events == 3:
                cut = 'fourth'
                cnt['cut_fourth'] += 1
            if winner is None or cut == 'fourth':
                if self.B > 1:
                    publish = decide + self.reload() + 1 + nf + 10
                else:
                    publish = (decide if self.early() else decide + 1) + nf + 9
                break
            kind, tau, k = winner
            # an event whose pass the budget check would cut is not taken
            if self.B > 1:
                next_issue = decide + self.reload() + 2 + self.event_delay()
            else:
                next_issue = (decide if self.early() else decide + 1) + self.event_delay()
            if self.check_fail(next_issue):
                if kind == 'G' and records[rec][0]:
                    cnt['shoot'] += 1
                    self.fault(3)
                cut = 'cycles'
                publish = decide + (w + nf + 14 if self.B > 1 else nf + 9)
                break
            tn = t + tau
            xs = [self.move(v[i], dx, i, tau) for i in range(n)]
            us = [sat36(u0[j] + round16(du[j] * tn)) for j in range(m)]
            v = xs + us + duv
            t = tn
            if kind == 'G':
                shoot, _, gate = records[rec]
                rec += 1
                s2 = self.gate_apply(s, gate)
            else:
                shoot = 0
                s2 = s ^ (1 << k)
                h = self.hints[k]
                if s2 >> k & 1:
                    s2 |= h & 0xFFF
                else:
                    s2 &= ~(h >> 12 & 0xFFF) & 0xFFF
            ok, c2 = self.lookup(s2)
            if kind == 'G' and shoot:
                cnt['shoot'] += 1
                self.fault(3)
            elif not ok:
                cnt['invalid'] += 1
                self.fault(1)
            else:
                s, c = s2, c2
                events += 1
                cnt['events'] += 1
                cnt['gate_events' if kind == 'G' else 'diode_events'] += 1
            retries = 0
            if self.B > 1:
                results_ok = True
                start = decide + self.reload() + 2
            else:
                start = decide if self.early() else decide + 1
            issue = start + self.event_delay()
            if self.check_fail(issue):
                cut = 'cycles'
                finish_start = issue
                break

        # finish from the last accepted segment
        if publish is None:
            if accepted is None:
                accepted = (self.fallback_s, self.fallback_c, start_x + list(u0[:m]) + duv, 0)
            sa, ca, va, ta = accepted
            if results_ok:
                finish_run = finish_start + 1
            else:
                results = self.evaluate(ca, va, batches=[0])[:3]
                finish_run = finish_start + 1 + w + 3
            publish = finish_run + nf + 10
        sa, ca, va, ta = accepted
        dx, out0, dout = results
        r = 65536 - ta
        self.x = [self.move(va[i], dx, i, r) for i in range(n)] + self.x[n:]
        self.out = []
        for o in range(4):
            base, slope = self.output_pair(out0, dout, o)
            self.out.append(sat36(base + round16(slope * r)))
        cnt['steps'] += 1
        if cut == 'cycles':
            cnt['cut_cycles'] += 1
        cnt['cycles_last'] = publish
        cnt['cycles_max'] = max(cnt['cycles_max'], publish)
        self.fallback_s, self.fallback_c = sa, ca
        self.s = sa
        if cut is not None and records and not records[-1][0]:
            b = self.gate_apply(sa, records[-1][2])
            if self.lookup(b)[0]:
                self.s = b
            else:
                cnt['invalid'] += 1
                self.fault(1)
        return dict(x=self.x[:n], out=list(self.out), cut=cut, events=events, cycles=publish, s=self.s)

    def check_fail(self, issue):
        if self.B > 1:
            cost = self.B * (self.w + 11 + self.monitor_quads) + self.w + self.n + 18
        else:
            cost = self.w + 11 + self.monitor_quads + self.n + (13 if self.early() else 14)
        return issue + cost > self.cycle_budget

    def fault(self, cause):
        if self.fault_cause == 0:
            self.fault_cause = cause
