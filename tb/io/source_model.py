# ============================================================================
# source_model.py  Source generator arithmetic of the specification
# ============================================================================

import importlib.util
import math
from pathlib import Path

TABLE_SCRIPT = Path(__file__).resolve().parents[2] / "rtl" / "scenario" / "quarter_sine_table.py"


def formula_table():
    return [round(2 ** 27 * math.sin(math.pi / 2 * i / 4096)) for i in range(4097)]


TABLE = formula_table()


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat36(value):
    return max(-(2 ** 35), min(2 ** 35 - 1, value))


def sine(phase):
    phase &= 0xFFFFFFFF
    quadrant = phase >> 30
    angle = phase & (2 ** 30 - 1)
    if quadrant & 1:
        angle = 2 ** 30 - angle
    index = angle >> 18
    fraction = angle & (2 ** 18 - 1)
    value = TABLE[index] + (((TABLE[min(index + 1, 4096)] - TABLE[index]) * fraction + 2 ** 17) >> 18)
    return -value if quadrant >= 2 else value


def source_value(mode, offset, ampl, phase):
    if mode == 1:
        return offset
    if mode == 2:
        return sat36(offset + ((ampl * sine(phase) + 2 ** 26) >> 27))
    return 0


def window_values(mode, offset, ampl, phase, frequency, window):
    """u(k) and sat36(u(k + 1) - u(k)) for window k counted from RUN."""
    now = source_value(mode, offset, ampl, phase + window * frequency)
    after = source_value(mode, offset, ampl, phase + (window + 1) * frequency)
    return now, sat36(after - now)


def check_table():
    """The packed memory file must rebuild the formula's entries exactly."""
    spec = importlib.util.spec_from_file_location("quarter_sine_table", TABLE_SCRIPT)
    packer = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(packer)
    lines = [line for line in packer.OUTPUT.read_text().splitlines() if line.strip() and not line.startswith("//")]
    if len(lines) != packer.WORDS:
        return f"{packer.OUTPUT} has {len(lines)} words"
    rebuilt = packer.unpack([int(line, 16) for line in lines])
    for i, (value, wanted) in enumerate(zip(rebuilt, TABLE)):
        if value != wanted:
            return f"table entry {i} rebuilds as {value}, not {wanted}"
    return None
