# ============================================================================
# test_formal.py  Lane proofs with sby and their planted faults
# ============================================================================

import os
import re
import shutil
import signal
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
FORMAL = ROOT / "formal" / "lane"
BUILD = ROOT / "build" / "formal"
TIMEOUT = 900

PROOFS = [("monitor.sby", "shift"), ("monitor.sby", "judge"), ("monitor.sby", "crossing"), ("monitor.sby", "select"),
          ("sequencer.sby", ""), ("divider.sby", ""), ("monitor_reset.sby", "prove")]

# name, RTL file, text, its replacement, proof that must fail
PLANTED = [
    ("band_strict", "lane_monitor.sv", "fresh_magnitude <= 36'(band)", "fresh_magnitude < 36'(band)",
     ("monitor.sby", "judge")),
    ("fresh_low_bit", "lane_monitor.sv", "shift_b_below  = fresh_sum[0];", "shift_b_below  = 1'b0;",
     ("monitor.sby", "shift")),
    ("launch_while_issuing", "lane_sequencer.sv",
     "if (step_state == DECIDE && !early_start && (decide_event",
     "if (step_state == DECIDE && (decide_event", ("sequencer.sby", "")),
    ("crossing_sign", "lane_monitor.sv", "diode_on ? (!fresh_negative && next_negative)",
     "diode_on ? (fresh_negative && next_negative)", ("monitor.sby", "crossing")),
    ("tie_to_later", "lane_monitor.sv", "candidate_key < best_key", "candidate_key[19:4] <= best_key[19:4]",
     ("monitor.sby", "select")),
    ("valid_not_reset", "lane_monitor.sv", "valid_pipe       <= rst ? 5'd0 : {valid_pipe[3:0], issue};",
     "valid_pipe       <= {valid_pipe[3:0], issue};", ("monitor_reset.sby", "decisions")),
    ("best_not_reset", "lane_monitor.sv", "if (pass_start || rst) best_valid <= 1'b0;",
     "if (pass_start) best_valid <= 1'b0;", ("monitor_reset.sby", "decisions")),
    ("quotient_digit", "lane_divider.sv", "quotient  <= {quotient[13:0], 2'd3};",
     "quotient  <= {quotient[13:0], 2'd2};", ("divider.sby", "")),
]


def run_sby(folder, sby_file, task, workdir):
    sby = shutil.which("sby")
    assert sby, "sby is not installed"
    command = [sby, "-f", "-d", str(workdir), sby_file] + ([task] if task else [])
    shutil.rmtree(workdir, ignore_errors=True)

    # sby stops its solvers on SIGTERM, which they miss if it is killed
    process = subprocess.Popen(command, cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True,
                               start_new_session=True)
    try:
        stdout, stderr = process.communicate(timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        process.terminate()
        try:
            process.communicate(timeout=30)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.communicate()
        pytest.fail(f"sby {sby_file} {task} did not finish in {TIMEOUT} s")
    result = subprocess.CompletedProcess(command, process.returncode, stdout, stderr)
    status_file = workdir / "status"
    assert status_file.exists(), "sby left no status:\n" + result.stdout[-3000:] + result.stderr[-3000:]
    status = status_file.read_text().split()[0]
    return result, status


@pytest.mark.parametrize("sby_file,task", PROOFS, ids=[f"{s[:-4]}_{t}" if t else s[:-4] for s, t in PROOFS])
def test_proof(sby_file, task):
    workdir = BUILD / (sby_file[:-4] + (f"_{task}" if task else ""))
    result, status = run_sby(FORMAL, sby_file, task, workdir)
    assert result.returncode == 0 and status == "PASS", f"{status}:\n" + result.stdout[-3000:]
    assert re.search(r"successful proof by (k-induction|PDR)", result.stdout), result.stdout[-3000:]


@pytest.mark.parametrize("name,rtl_file,text,replacement,proof", PLANTED, ids=[p[0] for p in PLANTED])
def test_planted(name, rtl_file, text, replacement, proof):
    sby_file, task = proof
    folder = BUILD / "planted" / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)

    # every source of the proof copied beside its own .sby, the fault in the copy
    listing = (FORMAL / sby_file).read_text()
    sources = re.search(r"^\[files\]\n(.*?)(?:\n\[|\Z)", listing, re.MULTILINE | re.DOTALL).group(1).split()
    assert sources, f"no [files] section in {sby_file}"
    for source in sources:
        shutil.copy(FORMAL / source, folder / Path(source).name)
        listing = listing.replace(source, Path(source).name)
    (folder / sby_file).write_text(listing)
    target = folder / rtl_file
    original = target.read_text()
    assert original.count(text) == 1, f"planted text not found once in {rtl_file}: {text}"
    target.write_text(original.replace(text, replacement))

    result, status = run_sby(folder, sby_file, task, folder / "run")
    assert result.returncode == 2 and status == "FAIL", f"planted {name} not caught ({status}):\n" + \
        result.stdout[-3000:]
