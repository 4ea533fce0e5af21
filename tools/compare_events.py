#!/usr/bin/env python3
# ============================================================================
# compare_events.py  Event-time comparison of model against reference
# ============================================================================

import argparse
import bisect
import sys
from collections import defaultdict

SAMPLE_PERIOD_S = 1.0 / 150e6
STEP_S = 1e-6
SEARCH_S = 20e-6
REQUIRED_SHARE = 0.99


class InputError(Exception):
    pass


def read_reference(path):
    events = []
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None
    with handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            try:
                if len(fields) != 3:
                    raise ValueError
                time, switch, state = float(fields[0]), int(fields[1]), int(fields[2])
                if state not in (0, 1) or not 0 <= switch < 12 or time != time:
                    raise ValueError
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse '{line.strip()}'") from None
            events.append((time, switch, state))
    return events


def read_model(path):
    events = []
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None
    with handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            try:
                if len(fields) != 5 or fields[4] not in ("G", "D", "B"):
                    raise ValueError
                window, t16, switch, state = (int(f) for f in fields[:4])
                if state not in (0, 1) or not 0 <= switch < 12 or not 0 <= t16 <= 65536 or window < 0:
                    raise ValueError
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse '{line.strip()}'") from None
            events.append(((window + t16 / 65536.0) * STEP_S, switch, state, fields[4]))
    return events


def match(reference, model, search=SEARCH_S):
    """Nearest-first one-to-one pairing within each (switch, new state) group."""
    groups_ref, groups_model = defaultdict(list), defaultdict(list)
    for i, (t, k, s) in enumerate(reference):
        groups_ref[(k, s)].append((t, i))
    for j, (t, k, s, _) in enumerate(model):
        groups_model[(k, s)].append((t, j))
    pairs = {}
    for key, refs in groups_ref.items():
        candidates = sorted(groups_model.get(key, []))
        times = [t for t, _ in candidates]
        options = []
        for t, i in refs:
            low = bisect.bisect_left(times, t - search)
            high = bisect.bisect_right(times, t + search)
            for c in range(low, high):
                options.append((abs(times[c] - t), i, candidates[c][1]))
        options.sort()
        used_model = set()
        for distance, i, j in options:
            if i in pairs or j in used_model:
                continue
            pairs[i] = j
            used_model.add(j)
    return pairs


def compare(reference, model, until=None, tolerance=SAMPLE_PERIOD_S):
    if until is not None:
        reference = [e for e in reference if e[0] < until]
        model = [e for e in model if e[0] < until]
    pairs = match(reference, model)
    misses, unmatched_model = [], []
    within = 0
    for i, (t, k, s) in enumerate(reference):
        if i in pairs:
            error = model[pairs[i]][0] - t
            if abs(error) <= tolerance:
                within += 1
            else:
                misses.append((t, k, s, error, model[pairs[i]][3]))
        else:
            misses.append((t, k, s, None, "-"))
    matched_model = set(pairs.values())
    for j, event in enumerate(model):
        if j not in matched_model:
            unmatched_model.append(event)
    share = within / len(reference) if reference else 0.0
    return {"reference": len(reference), "model": len(model), "within": within, "share": share,
            "misses": misses, "unmatched_model": unmatched_model}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Compare model event times with the reference")
    parser.add_argument("reference", help="ref_events.txt")
    parser.add_argument("model", help="events.txt of the bit-exact model or a testbench")
    parser.add_argument("--until-us", type=float, help="compare events before this time only")
    parser.add_argument("--required", type=float, default=REQUIRED_SHARE)
    parser.add_argument("--list", type=int, default=40, help="misses to print")
    args = parser.parse_args(argv)
    try:
        reference = read_reference(args.reference)
        model = read_model(args.model)
    except InputError as error:
        print(f"compare_events: FAIL {error}", file=sys.stderr)
        return 2
    if not reference:
        print(f"compare_events: FAIL {args.reference} holds no event", file=sys.stderr)
        return 2
    until = args.until_us * 1e-6 if args.until_us is not None else None
    result = compare(reference, model, until)
    if not result["reference"]:
        print("compare_events: FAIL no reference event before the limit", file=sys.stderr)
        return 2
    print(f"reference events   {result['reference']}")
    print(f"model events       {result['model']}")
    print(f"within 6.667 ns    {result['within']}  ({100.0 * result['share']:.3f} %)")
    print(f"misses             {len(result['misses'])}")
    kinds = {kind: 0 for kind in ("B", "D", "G", "-")}
    for miss in result["misses"]:
        kinds[miss[4]] += 1
    print(f"misses by kind     B {kinds['B']}  D {kinds['D']}  G {kinds['G']}  unmatched {kinds['-']}")
    print(f"unmatched model    {len(result['unmatched_model'])}")
    for t, k, s, error, kind in result["misses"][:args.list]:
        text = "unmatched" if error is None else f"error {error * 1e9:+.3f} ns ({kind})"
        print(f"  miss   t {t * 1e6:14.6f} us  switch {k:2d} -> {s}  {text}")
    for t, k, s, kind in result["unmatched_model"][:args.list]:
        print(f"  extra  t {t * 1e6:14.6f} us  switch {k:2d} -> {s}  ({kind})")
    verdict = result["share"] >= args.required
    print(f"compare_events: {'PASS' if verdict else 'FAIL'} share {100.0 * result['share']:.3f} % "
          f"against {100.0 * args.required:.1f} %")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
