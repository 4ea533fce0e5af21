# ============================================================================
# test_faults.py  Every planted fault must be caught by its check
# ============================================================================

import csv
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "faults" / "table.csv"
ROWS = list(csv.DictReader(TABLE.open())) if TABLE.exists() else []


def test_table_has_three_faults_with_one_in_constraints_or_flow():
    assert len(ROWS) >= 3, "fewer than three planted faults"
    assert any(row["file"].endswith(".lpf") or row["file"].startswith("flow/") for row in ROWS)


@pytest.mark.parametrize("row", ROWS, ids=[row["id"] for row in ROWS])
def test_fault_is_caught(row):
    result = subprocess.run([sys.executable, "tools/faults.py", "run", row["id"]], cwd=ROOT,
                            capture_output=True, text=True, timeout=1800)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-2000:]
