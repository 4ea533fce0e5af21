# ============================================================================
# test_xcheck.py  Four-state Icarus run of the whole image
# ============================================================================

import os
import re
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SOURCES = sorted((ROOT / "rtl").glob("*/*.sv"))

# Icarus needs about 15 minutes to compile the expanded image, so the run is
# made by make xcheck and not in CI.
pytestmark = pytest.mark.skipif(os.environ.get("GRASSBIRD_XCHECK") != "1",
                                reason="four-state image run, about 16 min a build, run by make xcheck")

# Registers known to hold unknown bits after the settle cycles, with the reason
KNOWN_UNKNOWN = {
    "capture.record.head_gap": "registered from the step FIFO head before the first step arrives",
    "capture.record.head_match": "registered from the step FIFO head before the first step arrives",
    **{f"dacs.units[{unit}].serializer.word_c":
       "reset only for the first write of the sweep, then loaded every cycle from the scaling pipeline, which has "
       "no reset and carries data only after a strobe; the word memory takes it only in the sweep and for a "
       "valid channel" for unit in range(4)},
}

# The chip select loses its reset, so it is unknown until the first frame.
PLANT_FILE = ROOT / "rtl" / "dac" / "dac_outputs.sv"
PLANT_ORIGINAL = "            frame_cycle <= '0;\n            framing     <= 1'b0;\n            bit_select  <= 16'h8000;\n"
PLANT_FAULTY = "            frame_cycle <= '0;\n            bit_select  <= 16'h8000;\n"


def run_image(build, sources):
    # a log left from an earlier run must not stand in for a failed build
    (build / "run.log").unlink(missing_ok=True)
    command = ["make", "-C", "tb/xcheck", "run", f"BUILD={build}", f"SOURCES={' '.join(map(str, sources))}"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=5400)
    log = build / "run.log"
    assert log.exists(), (result.stdout + result.stderr)[-3000:]
    return log.read_text()


def test_image_known_after_reset():
    text = run_image(ROOT / "build" / "xcheck", SOURCES)
    failures = [line for line in text.splitlines() if line.startswith("FAIL")]
    unknown = [re.match(r"FAIL unknown \w+ \w+ \S+: (\S+) from", line) for line in failures]
    names = {match.group(1) for match in unknown if match}
    other = [line for line, match in zip(failures, unknown)
             if not match and not re.match(r"FAIL \d+ failing checks$", line)]
    assert not other and names <= set(KNOWN_UNKNOWN), "\n".join(failures[:60])
    assert len(re.findall(r"^reply to command", text, re.MULTILINE)) == 14, text[-3000:]
    if names:
        pytest.xfail("; ".join(f"{name} ({KNOWN_UNKNOWN[name]})" for name in sorted(names)))
    assert re.search(r"^PASS four-state run", text, re.MULTILINE), text[-3000:]


def test_check_catches_a_pin_register_without_reset():
    build = ROOT / "build" / "xcheck_planted"
    build.mkdir(parents=True, exist_ok=True)
    source = PLANT_FILE.read_text()
    assert source.count(PLANT_ORIGINAL) == 1
    planted = build / PLANT_FILE.name
    planted.write_text(source.replace(PLANT_ORIGINAL, PLANT_FAULTY))
    text = run_image(build, [planted if path == PLANT_FILE else path for path in SOURCES])
    assert re.search(r"^FAIL unknown pin at", text, re.MULTILINE), text[-3000:]
    assert re.search(r"^FAIL unknown mem pin dacs: ", text, re.MULTILINE), text[-3000:]
    assert not re.search(r"^PASS", text, re.MULTILINE), text[-3000:]
