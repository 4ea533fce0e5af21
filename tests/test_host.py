# ============================================================================
# test_host.py  Host bridge testbench and its planted faults
# ============================================================================

import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent


def smoke(target):
    return subprocess.run(["make", "-f", "tb/host/smoke.mk", target], cwd=ROOT, capture_output=True,
                          text=True, timeout=1800)


def test_host_smoke():
    result = smoke("host-smoke")
    assert result.returncode == 0, (result.stdout + result.stderr)[-3000:]
    log = (ROOT / "build" / "host" / "tb" / "smoke.log").read_text()
    assert "pass BLOCK_READ of 4096 units with TXE# stalls" in log
    assert "pass retried block read after the pull" in log
    assert "pass same sequence number with a new CRC is executed" in log


# replay: the decoder never resends the saved reply. sequence: the parser
# matches a retry on the sequence number alone, the counterexample of the
# pipeline model's planted fault 4.
@pytest.mark.parametrize("plant", ["replay", "sequence"])
def test_host_smoke_catches_planted_fault(plant):
    result = smoke(f"host-smoke-planted-{plant}")
    assert result.returncode == 0, (result.stdout + result.stderr)[-3000:]


# ----------------------------------------------------------------------------
# USB FIFO budget
# ----------------------------------------------------------------------------
BUDGET = ROOT / "flow" / "io_budget.csv"


def budget_with(tmp_path, name, value):
    lines = BUDGET.read_text().splitlines()
    for index, line in enumerate(lines):
        if line.startswith(f"usb,{name},figure,"):
            fields = line.split(",", 4)
            fields[3] = value
            lines[index] = ",".join(fields)
            break
    else:
        raise AssertionError(f"{name} not in the figure table")
    table = tmp_path / "io_budget.csv"
    table.write_text("\n".join(lines) + "\n")
    return table


def usb_budget(table=BUDGET):
    return subprocess.run(["python3", "tools/io_budget.py", "--table", str(table), "--interface", "usb"],
                          cwd=ROOT, capture_output=True, text=True, timeout=300)


def test_usb_budget_positive():
    result = usb_budget()
    assert result.returncode == 0, result.stdout + result.stderr
    assert "usb_output_setup" in result.stdout and "usb_input_setup" in result.stdout


# Without the PLL's lag the inputs taken on the falling edge miss their setup,
# and with a full nanosecond more the write path misses the chip's setup.
@pytest.mark.parametrize("lag, missed", [("0.0", "usb_input_setup"), ("2.5", "usb_output_setup")])
def test_usb_budget_fails_off_the_planned_lag(tmp_path, lag, missed):
    result = usb_budget(budget_with(tmp_path, "usb_pll_lag", lag))
    assert result.returncode == 1, result.stdout + result.stderr
    assert f"negative margin: {missed}" in result.stderr

