# ============================================================================
# conftest.py  Shared builds before the tests are spread over workers
# ============================================================================

import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW = ROOT / "build" / "flow"
CASES = ["buck_dcm", "inverter_rl", "inverter_rl_dt500", "inverter_rl_start", "bridge_rc", "full_size"]


def run(command, log):
    with open(log, "w") as handle:
        return subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                              timeout=3000).returncode


def pytest_configure(config):
    # Workers inherit the builds; only the first process makes them.
    if hasattr(config, "workerinput") or os.environ.get("GRASSBIRD_NO_PREBUILD") == "1":
        return
    logs = ROOT / "build" / "prebuild"
    logs.mkdir(parents=True, exist_ok=True)

    # Synthesis and pack take longest, so they start first and run beside
    # everything else. test_flow.py waits for the exit code file.
    FLOW.mkdir(parents=True, exist_ok=True)
    (FLOW / "ci.rc").unlink(missing_ok=True)
    subprocess.Popen(["bash", "-c", "make -f flow/flow.mk FLOW_BUILD=build/flow pins pack "
                      "> build/flow/ci.log 2>&1; echo $? > build/flow/ci.rc"], cwd=ROOT)

    with ThreadPoolExecutor(len(CASES)) as pool:
        codes = list(pool.map(lambda case: run([sys.executable, "tools/cases.py", case],
                                               logs / f"case_{case}.log"), CASES))
    run(["make", "-C", "model", "-j4"], logs / "model.log")
    with ThreadPoolExecutor(2) as pool:
        pool.map(lambda job: run(*job), [
            (["make", "-C", "tb/lane"], logs / "tb_lane.log"),
            (["make", "-C", "tb/top", "JOBS=4"], logs / "tb_top.log"),
        ])
    failed = [case for case, code in zip(CASES, codes) if code]
    if failed:
        print(f"case build failed for {failed}; see build/prebuild", file=sys.stderr)
