#!/usr/bin/env python3
# ============================================================================
# cases.py  Builds every test case under build/cases
# ============================================================================

import argparse
import os
import hashlib
import json
import sys
import time
from pathlib import Path

# small matrices, so one BLAS thread avoids oversubscribing the machine
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np
import yaml

TOOLS = Path(__file__).resolve().parent
ROOT = TOOLS.parent
sys.path.insert(0, str(TOOLS))
import coefgen  # noqa: E402
import controller  # noqa: E402
import netlist  # noqa: E402
import reference  # noqa: E402

CASES = ROOT / "tests" / "cases"
BUILD = ROOT / "build" / "cases"


def digest(paths, extra=""):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        hasher.update(path.name.encode())
        hasher.update(Path(path).read_bytes())
    return hasher.hexdigest()


def case_files(folder):
    control = yaml.safe_load((folder / "controller.yaml").read_text())
    network_path = folder / "network.yaml"
    if not network_path.exists():
        network_path = CASES / control["network"] / "network.yaml"
    return network_path, control


def build_case(folder, out, force=False, log=print, windows=None, state_rows="plain"):
    network_path, control = case_files(folder)
    if windows is not None:
        control = dict(control, duration_us=windows)
    out.mkdir(parents=True, exist_ok=True)
    stamp_path = out / "stamps.json"
    stamps = json.loads(stamp_path.read_text()) if stamp_path.exists() else {}
    tools = [TOOLS / name for name in ("netlist.py", "coefgen.py", "controller.py", "reference.py")]
    windows = int(round(float(control["duration_us"])))
    states_max = int(control.get("states_max", netlist.MAX_STATES))

    # image, metadata and gates
    image_key = digest([network_path, folder / "controller.yaml"] + tools,
                       str(windows) + ("" if state_rows == "plain" else state_rows))
    image_outputs = [out / name for name in ("image.txt", "meta.json", "gates.txt")]
    network = netlist.load(network_path, states_max)
    if force or stamps.get("image") != image_key or not all(p.exists() for p in image_outputs):
        started = time.time()
        for stale in [out / "ref_events.txt", out / "ref_trace.txt"]:
            stale.unlink(missing_ok=True)
        generator = coefgen.Generator(network, states_max, state_rows=state_rows)

        def make_simulation():
            plant = reference.Plant(network, generator.analyzer, generator.source_registers,
                                    set(generator.valid), generator.dead_diodes())
            x0 = np.array([s.initial for s in network.states])
            vector = plant.settle(0, x0, 0.0)
            return reference.Simulation(plant, generator.hints, plant.project(vector, x0, 0.0), vector)

        changes = controller.generate(control, network, make_simulation)
        controller.write_gates(out / "gates.txt", changes)
        switch_init = coefgen.initial_vector(generator, changes[0][1])
        (out / "image.txt").write_text("\n".join(generator.image_lines(switch_init)) + "\n")
        meta = generator.meta(switch_init)
        meta["windows"] = windows
        (out / "meta.json").write_text(json.dumps(meta, indent=1) + "\n")
        stamps["image"] = image_key
        stamps.pop("reference", None)
        stamp_path.write_text(json.dumps(stamps, indent=1) + "\n")
        report = generator.report()
        log(f"{folder.name}: " + " ".join(f"{k} {v}" for k, v in report.items())
            + f", {len(changes) - 1} gate changes, {time.time() - started:.1f} s")

    # reference
    reference_key = digest(image_outputs + [network_path] + tools)
    reference_outputs = [out / "ref_events.txt", out / "ref_trace.txt"]
    if force or stamps.get("reference") != reference_key or not all(p.exists() for p in reference_outputs):
        started = time.time()
        reference.main([str(out), "--network", str(network_path), "--windows", str(windows)])
        stamps["reference"] = reference_key
        stamps["reference_seconds"] = round(time.time() - started, 1)
        stamp_path.write_text(json.dumps(stamps, indent=1) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Build the test cases")
    parser.add_argument("names", nargs="*", help="case names (default: every case)")
    parser.add_argument("--force", action="store_true")
    parser.add_argument("--windows", type=int, help="shorter run than the controller file sets")
    parser.add_argument("--out", type=Path, default=BUILD, help="folder that receives one folder per case")
    parser.add_argument("--state-rows", choices=coefgen.STATE_ROWS, default="plain",
                        help="state rows of the images, extended only for the model option of that name")
    args = parser.parse_args(argv)
    folders = sorted(p for p in CASES.iterdir() if (p / "controller.yaml").exists())
    if args.names:
        folders = [f for f in folders if f.name in args.names]
        missing = set(args.names) - {f.name for f in folders}
        if missing:
            print(f"cases: no case {', '.join(sorted(missing))}", file=sys.stderr)
            return 1
    failed = []
    for folder in folders:
        try:
            build_case(folder, args.out / folder.name, args.force, windows=args.windows, state_rows=args.state_rows)
        except (netlist.NetlistError, RuntimeError, ValueError) as error:
            print(f"cases: {folder.name}: {error}", file=sys.stderr)
            failed.append(folder.name)
    ready = sorted(p.parent.name for p in args.out.glob("*/ref_trace.txt"))
    (args.out / "READY").write_text("".join(f"{name}\n" for name in ready))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
