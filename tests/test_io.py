# ============================================================================
# test_io.py  Sampler, scenario control and DAC testbenches
# ============================================================================

import json
import os
import re
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def test_io_benches():
    result = subprocess.run(["bash", "tb/io/run_io_benches.sh"], cwd=ROOT, capture_output=True,
                            text=True, timeout=1800)
    text = result.stdout + result.stderr
    verdicts = [line for line in text.splitlines() if line.startswith(("PASS", "FAIL"))]
    assert verdicts, "the I/O testbenches printed no verdict\n" + text[-3000:]
    failed = [line for line in verdicts if line.startswith("FAIL")]
    assert result.returncode == 0 and not failed, "\n".join(failed) + "\n" + text[-3000:]



# ----------------------------------------------------------------------------
# Transport stage
# ----------------------------------------------------------------------------
# The transport stage carries the gate words across the die, so each of its
# bits must go straight into a flop of the record former, and the front flops
# that the floorplan places by the gate pins must survive synthesis apart from
# the transport copies.
SAMPLER_SOURCES = ["rtl/sampler/gate_sampler.sv", "rtl/sampler/sampler_lane.sv", "rtl/sampler/gate_input_regs.sv",
                   "rtl/common/crossing_gate.sv", "rtl/common/async_fifo.sv", "rtl/common/sync_bit.sv",
                   "rtl/common/reset_sync.sv"]
FRONT_NETS = ("gate_previous", "pairs_held", "lane_primed")


def sampler_netlist(root, output):
    script = (f"read_slang {' '.join(SAMPLER_SOURCES)} --top gate_sampler -G LANES=2 -G IN_IO_CELL=0; "
              f"synth -flatten -top gate_sampler; write_json {output}")
    result = subprocess.run(["yosys", "-q", "-p", script], cwd=root, capture_output=True, text=True, timeout=600,
                            env=dict(os.environ, TMPDIR="/tmp"))
    assert result.returncode == 0, (result.stdout + result.stderr)[-3000:]
    return json.loads(output.read_text())["modules"]["gate_sampler"]


def transport_faults(module):
    drivers = {}
    sinks = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            for bit in bits:
                if cell["port_directions"][port] == "output":
                    drivers[bit] = (name, cell["type"])
                else:
                    sinks.setdefault(bit, []).append((cell["type"], port))

    def is_flop(kind):
        return kind.startswith(("$_DFF", "$_SDFF"))

    faults = []
    seen = set()
    for net, info in module["netnames"].items():
        match = re.fullmatch(r"lanes\[(\d+)\]\.(transport_\w+|" + "|".join(FRONT_NETS) + ")", net)
        if not match:
            continue
        seen.add(match.group(2))
        # bits that synthesis found unused or constant are strings
        for bit in (bit for bit in info["bits"] if not isinstance(bit, str)):
            if bit not in drivers or not is_flop(drivers[bit][1]):
                faults.append(f"{net}: bit {bit} not driven by a flop")
            elif match.group(2).startswith("transport_"):
                for kind, port in sinks.get(bit, []):
                    if not (is_flop(kind) and port == "D"):
                        faults.append(f"{net}: bit {bit} drives {kind}.{port}")
        if match.group(2) == "gate_previous":
            transport = module["netnames"].get(f"lanes[{match.group(1)}].transport_vector")
            if transport is None or {drivers.get(bit) for bit in info["bits"]} & {drivers.get(bit) for bit in transport["bits"]}:
                faults.append(f"{net}: shares its flops with the transport vector")
    faults += [f"no {name} net" for name in FRONT_NETS if name not in seen]
    return faults


def test_transport_bits_drive_flops_only(tmp_path):
    faults = transport_faults(sampler_netlist(ROOT, tmp_path / "sampler.json"))
    assert not faults, "\n".join(faults)


# A token register that also looks at the FIFO puts a gate after the transport
# stage, the shape of the path that missed the sample clock.
def test_logic_after_transport_is_caught(tmp_path):
    shutil.copytree(ROOT / "rtl", tmp_path / "rtl")
    planted = tmp_path / "rtl" / "sampler" / "sampler_lane.sv"
    text = planted.read_text()
    line = "            token_due  <= window_end;"
    assert text.count(line) == 1, "planted line gone from sampler_lane.sv"
    planted.write_text(text.replace(line, "            token_due  <= window_end & fifo_active;"))
    faults = transport_faults(sampler_netlist(tmp_path, tmp_path / "sampler.json"))
    assert any(fault.startswith(("lanes[0].transport_end", "lanes[1].transport_end")) for fault in faults), faults
