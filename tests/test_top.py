# ============================================================================
# test_top.py  Self-checking top-level testbench in Verilator
# ============================================================================

import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
BUILD = ROOT / "build" / "top_tb"
CASES = ROOT / "build" / "cases"
NETWORKS = ["buck_dcm", "inverter_rl", "bridge_rc"]
LONG = os.environ.get("GRASSBIRD_LONG") == "1"
COVERAGE = os.environ.get("GRASSBIRD_COVERAGE") == "1"
VARIANT = "coverage" if COVERAGE else "plain"
BINARY = BUILD / f"obj_{VARIANT}" / "Vgrassbird_top"

GROUPS = ["unit", "link", "link_faults", "drift", "cable", "cases", "latency", "directed", "resets"]

# Each planted run corrupts one expectation and must turn these checks to FAIL.
PLANTS = {
    "crc": ("unit", ["unit.crc_check_value"]),
    "retry": ("link_faults", ["link.lost_ack_not_executed_twice"]),
    "dac,counter,record,output,latency": (
        "latency", ["latency.dac_words", "latency.counters", "latency.sampler_records",
                    "latency.published_outputs", "latency.gate_edge_to_load_pulse"]),
}

VERDICT = re.compile(r"^(PASS|FAIL) (\S+?)(?::|$)", re.MULTILINE)
CLOSING = re.compile(r"^(\d+) passed, (\d+) failed$", re.MULTILINE)


def ensure_cases():
    for name in NETWORKS:
        if not (CASES / name / "image.txt").exists():
            subprocess.run([sys.executable, str(ROOT / "tools" / "cases.py"), name], check=True, timeout=1800)


def run_group(group, plant=None):
    out = BUILD / "run" / (group + ("_plant" if plant else ""))
    out.mkdir(parents=True, exist_ok=True)
    command = [str(BINARY), "--tests", group, "--cases", str(CASES), "--out", str(out)]
    if LONG:
        command += ["--long", "--full-load"]
    if plant:
        command += ["--plant", plant]
    if COVERAGE and not plant:
        command += ["--coverage", str(out / "coverage.dat")]
    try:
        result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT,
                                timeout=None if LONG else 900)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode() + "\nTIMEOUT"
    (out / "log.txt").write_text(output)
    return output


@pytest.fixture(scope="module")
def outputs():
    ensure_cases()
    build = subprocess.run(["make", "-C", str(ROOT / "tb" / "top"), f"COVERAGE={int(COVERAGE)}", "JOBS=3"],
                           capture_output=True, text=True, timeout=1800)
    assert build.returncode == 0, build.stdout[-3000:] + build.stderr[-3000:]
    jobs = [(group, None) for group in GROUPS] + [(group, plant) for plant, (group, _) in PLANTS.items()]
    with ThreadPoolExecutor(max_workers=3) as pool:
        results = list(pool.map(lambda job: run_group(*job), jobs))
    return {job: text for job, text in zip(jobs, results)}


@pytest.mark.parametrize("group", GROUPS)
def test_group(outputs, group):
    output = outputs[(group, None)]
    closing = CLOSING.findall(output)
    failures = [line for line in output.splitlines() if line.startswith("FAIL ")]
    assert closing, f"{group}: no closing line, the run ended early:\n" + output[-3000:]
    passed, failed = map(int, closing[-1])
    assert passed > 0 and failed == 0 and not failures, f"{group}: {failed} failed\n" + "\n".join(failures)


@pytest.mark.parametrize("plant", list(PLANTS))
def test_checks_fail_on_planted_expectation(outputs, plant):
    group, names = PLANTS[plant]
    output = outputs[(group, plant)]
    verdicts = dict((name, verdict) for verdict, name in VERDICT.findall(output))
    missed = [name for name in names if verdicts.get(name) != "FAIL"]
    assert not missed, f"planted {plant}: these checks did not fail: {missed}\n" + output[-3000:]
