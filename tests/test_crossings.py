# ============================================================================
# test_crossings.py  Crossing list and the routed crossing check
# ============================================================================

import csv
import json
import math
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tools"))
import crossing_report  # noqa: E402
CASES = ROOT / "tests" / "cases" / "crossings"
LIST = ROOT / "flow" / "crossings.csv"
DEVICE = ["--85k", "--package", "CABGA381", "--speed", "8"]
COMMON = [f"rtl/common/{name}.sv" for name in ("reset_sync", "sync_bit", "crossing_gate", "pulse_sync",
                                                "async_fifo")]


def run(command, timeout=300):
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)


def check(sdf, listing, netlist, report=None):
    command = [sys.executable, "tools/crossing_report.py", str(sdf), "--list", str(listing),
               "--netlist", str(netlist)]
    if report:
        command += ["--report", str(report)]
    return run(command)


def periods():
    text = (ROOT / "constraints" / "grassbird.lpf").read_text()
    found = {}
    for name, frequency in re.findall(r'FREQUENCY (?:PORT|NET)\s+"(\w+)"\s+([\d.]+) MHZ', text):
        found[name.removeprefix("clk_").removesuffix("_clk")] = 1000.0 / float(frequency)
    return found

# ----------------------------------------------------------------------------
# Crossing list of the image
# ----------------------------------------------------------------------------

def test_clocks_chapter_table_is_the_list():
    result = run([sys.executable, "tools/crossing_report.py", "--table", "--list", str(LIST)])
    assert result.returncode == 0, result.stderr
    chapter = (ROOT / "doc" / "spec" / "clocks.rst").read_text()
    assert result.stdout.strip() in chapter, "the Clock crossings table differs from flow/crossings.csv"


def test_bounds_are_the_shorter_clock_period():
    clock = periods()
    for number, row in enumerate(csv.DictReader(LIST.open()), start=2):
        if row["block"] in ("block_ram", "io_register", "interface"):
            assert row["bound_ns"] == "-", f"line {number}: a block RAM, I/O register or interface is not timed"
            continue
        # Reset requests come from the mem domain's system registers.
        involved = {row["destination"], "mem" if row["source"] == "any" else row["source"]} & set(clock)
        bound = math.floor(min(clock[name] for name in involved) * 1000) / 1000
        assert row["bound_ns"] == f"{bound:.3f}", f"line {number}: bound {row['bound_ns']}, expected {bound:.3f}"

def test_flow_checks_crossings_after_every_route(tmp_path):
    for target in ("timing", "route-once"):
        result = run(["make", "-n", "-f", "flow/flow.mk", f"FLOW_BUILD={tmp_path}", target])
        assert result.returncode == 0, result.stderr
        calls = [line for line in result.stdout.splitlines() if "tools/crossing_report.py" in line]
        assert calls and "--lanes 6" in calls[0] and "--report" in result.stdout, f"{target}: {calls}"
        assert "--pre-pack flow/routed_plls.py" in result.stdout, f"{target}: PLLs not held at their routed sites"
        assert "tools/io_budget.py --half-period" in result.stdout, f"{target}: usb half-period paths not checked"

# ----------------------------------------------------------------------------
# Judgement on hand-made paths
# ----------------------------------------------------------------------------

def judged(tmp_path, lines, crossings, names):
    listing = tmp_path / "list.csv"
    listing.write_text("source,destination,signals,block,instance,count,per_lane,bound_ns\n" + "".join(lines))
    return crossing_report.judge(crossing_report.read_list(listing, None), crossings, names)


def path(source, destination, cell, delay=1.0, pin="M", kind="register"):
    return {"source": source, "destination": destination, "cell": cell, "pin": pin, "origin": "x",
            "delay": delay, "kind": kind}


def test_fifo_without_a_pointer_synchronizer_is_not_found(tmp_path):
    crossings = [path("a", "b", "f.wr_ptr_sync.stage_TRELLIS_FF_Q"),
                 path("b", "a", "f.rd_ptr_sync.stage_TRELLIS_FF_Q"),
                 path("b", "a", "f.gate.a_peer_sync.stage_TRELLIS_FF_Q"),
                 path("b", "a", "f.gate.a_echo_sync.stage_TRELLIS_FF_Q"),
                 path("a", "b", "f.gate.b_peer_sync.stage_TRELLIS_FF_Q"),
                 path("a", "b", "f.gate.b_echo_sync.stage_TRELLIS_FF_Q")]
    line = ["a,b,words,async_fifo,f,1,no,5.000\n"]
    assert judged(tmp_path, line, crossings, {})[1] == []
    lines, failures = judged(tmp_path, line, crossings[:5], {})
    assert any("f has no gate.b_echo_sync" in failure for failure in failures), failures
    assert any("0 of 1 async_fifo instances found" in failure for failure in failures), failures


def test_merged_reset_flop_counts_for_each_instance(tmp_path):
    names = {"r.chain_TRELLIS_FF_Q": ["rtl/common/reset_sync.sv:15", "r.chain", "s.chain"]}
    crossings = [path("pin", "a", "r.chain_TRELLIS_FF_Q", pin="LSR", kind="pin")]
    lines, failures = judged(tmp_path, ["any,a,resets,reset_sync,r|s,2,no,5.000\n"], crossings, names)
    assert not failures, failures


def test_reset_flop_known_by_its_line_counts_for_its_domain(tmp_path):
    # the second stage of a, renamed by synthesis after the LUT it feeds
    names = {"r.chain_TRELLIS_FF_Q": ["rtl/common/reset_sync.sv:15", "r.chain"],
             "status.d_LUT4_Z_D_TRELLIS_FF_Q": ["rtl/common/reset_sync.sv:15", "status.d_LUT4_Z_D"],
             "other_TRELLIS_FF_Q": ["rtl/host/system_regs.sv:121", "other"]}
    crossings = [path("pin", "a", "r.chain_TRELLIS_FF_Q", pin="LSR", kind="pin"),
                 path("pin", "a", "status.d_LUT4_Z_D_TRELLIS_FF_Q", pin="LSR", kind="pin")]
    lines = ["any,a,resets,reset_sync,r,1,no,5.000\n"]
    assert judged(tmp_path, lines, crossings, names)[1] == []

    # two reset lines of the domain, or a flop of another RTL line: unlisted
    two = lines + ["any,a,link reset,reset_sync,s,1,no,5.000\n"]
    failures = judged(tmp_path, two, crossings, names)[1]
    assert any(failure.startswith("unlisted pin -> a crossing at status.d_LUT4_Z_D") for failure in failures)
    other = crossings + [path("pin", "a", "other_TRELLIS_FF_Q", pin="LSR", kind="pin")]
    failures = judged(tmp_path, lines, other, names)[1]
    assert failures and all(failure.startswith("unlisted pin -> a crossing at other_") for failure in failures)


def test_held_crossing_in_the_wrong_direction_is_unlisted(tmp_path):
    crossings = [path("b", "a", "word_TRELLIS_FF_Q")]
    lines, failures = judged(tmp_path, ["a,b,held word,held,word,1,no,5.000\n"], crossings, {})
    assert any(failure.startswith("unlisted b -> a crossing at word_TRELLIS_FF_Q") for failure in failures)
    assert any("0 of 1 held instances found" in failure for failure in failures)

def test_pad_outside_its_interface_is_unlisted(tmp_path):
    crossings = [dict(path("pin", "a", "bus_TRELLIS_FF_Q", kind="pin"), origin="bus[0]$tr_io"),
                 dict(path("pin", "a", "alarm_TRELLIS_FF_Q", kind="pin"), origin="alarm_n$tr_io")]
    lines, failures = judged(tmp_path, ["pin,a,bus,interface,bus\\[\\d+\\],1,no,-\n"], crossings, {})
    assert failures == ["unlisted pin -> a crossing at alarm_TRELLIS_FF_Q M (alarm_TRELLIS_FF_Q) from "
                        "alarm_n$tr_io (1.000 ns)"], failures

# ----------------------------------------------------------------------------
# Routed two-clock design
# ----------------------------------------------------------------------------

@pytest.fixture(scope="module")
def routed(tmp_path_factory):
    work = tmp_path_factory.mktemp("two_clocks")
    netlist, routed_json = work / "two_clocks.json", work / "routed.json"
    lpf = str(CASES / "two_clocks.lpf")
    sources = " ".join(COMMON + [str(CASES / "two_clocks.sv")])
    steps = [
        ["yosys", "-q", "-p", f"read_slang {sources} --top two_clocks; "
                              f"synth_ecp5 -nowidelut -top two_clocks -json {netlist}"],
        ["nextpnr-ecp5", *DEVICE, "--json", str(netlist), "--lpf", lpf, "--seed", "1", "--threads", "1",
         "--report", str(work / "report.json"), "--write", str(routed_json), "--quiet"],
        ["nextpnr-ecp5", *DEVICE, "--json", str(routed_json), "--lpf", lpf, "--no-place", "--no-route",
         "--threads", "1", "--sdf", str(work / "routed.sdf"), "--quiet"],
    ]
    for step in steps:
        result = run(step)
        assert result.returncode == 0, f"{step[0]} failed:\n{result.stderr[-3000:]}"
    return work


def edited_list(tmp_path, change):
    rows = list(csv.DictReader((CASES / "two_clocks.csv").open()))
    rows = [row for row in map(change, rows) if row is not None]
    path = tmp_path / "list.csv"
    with path.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]), lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    return path


def test_two_clock_design_passes(routed):
    result = check(routed / "routed.sdf", CASES / "two_clocks.csv", routed / "two_clocks.json",
                   routed / "report.json")
    print(result.stdout)
    assert result.returncode == 0, result.stdout + result.stderr
    assert re.search(r"^\d+ crossing paths, 0 unlisted$", result.stdout, re.M), result.stdout
    compared = [line for line in result.stdout.splitlines() if re.match(r"(fast|slow) -> ", line)]
    assert len(compared) == 2 and all(" pass " in line for line in compared), compared


def test_missing_crossing_fails(routed):
    result = check(routed / "routed.sdf", CASES / "two_clocks_missing.csv", routed / "two_clocks.json")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL unlisted slow -> fast crossing at level_sync.stage" in result.stdout


def test_listed_crossing_not_found_fails(routed, tmp_path):
    listing = edited_list(tmp_path, lambda row: {**row, "instance": "level_copy"}
                          if row["instance"] == "level_sync" else row)
    result = check(routed / "routed.sdf", listing, routed / "two_clocks.json")
    assert result.returncode == 1
    assert "0 of 1 sync_bit instances found" in result.stdout


def test_delay_over_bound_fails(routed, tmp_path):
    listing = edited_list(tmp_path, lambda row: {**row, "bound_ns": "0.500"}
                          if row["instance"] == "words" else row)
    result = check(routed / "routed.sdf", listing, routed / "two_clocks.json")
    assert result.returncode == 1
    assert re.search(r"FAIL line \d+ \(words\): \d+\.\d+ ns over 0\.500", result.stdout), result.stdout


def test_cut_report_fails(routed, tmp_path):
    lines = (routed / "routed.sdf").read_text().splitlines(keepends=True)
    cut = tmp_path / "cut.sdf"
    cut.write_text("".join(lines[:len(lines) // 2]))
    result = check(cut, CASES / "two_clocks.csv", routed / "two_clocks.json")
    assert result.returncode == 2
    assert "cut short" in result.stderr


def test_unparsed_line_fails(routed, tmp_path):
    text = (routed / "routed.sdf").read_text().replace("(ABSOLUTE\n", "(ABSOLUTE\n (PATHPULSE A F (1))\n", 1)
    foreign = tmp_path / "foreign.sdf"
    foreign.write_text(text)
    result = check(foreign, CASES / "two_clocks.csv", routed / "two_clocks.json")
    assert result.returncode == 2
    assert "unparsed line" in result.stderr


def test_missing_report_fails(routed, tmp_path):
    result = check(routed / "routed.sdf", CASES / "two_clocks.csv", routed / "two_clocks.json",
                   tmp_path / "report.json")
    assert result.returncode == 2


def test_disagreement_with_nextpnr_fails(routed, tmp_path):
    report = json.loads((routed / "report.json").read_text())
    crossing = next(path for path in report["critical_paths"]
                    if path["from"] != path["to"] and "<async>" not in (path["from"], path["to"]))
    crossing["path"][1]["delay"] += 0.1
    altered = tmp_path / "report.json"
    altered.write_text(json.dumps(report))
    result = check(routed / "routed.sdf", CASES / "two_clocks.csv", routed / "two_clocks.json", altered)
    assert result.returncode == 1
    assert "FAIL nextpnr's worst" in result.stdout

# ----------------------------------------------------------------------------
# Routed FIFO pin registers
# ----------------------------------------------------------------------------
# The usb inputs are captured on the falling edge in their I/O cells, whose pad
# input has no timed arc, and the clock pad is sampled in mem by a sync_bit.

@pytest.fixture(scope="module")
def usb_routed(tmp_path_factory):
    work = tmp_path_factory.mktemp("usb_pins")
    netlist, routed_json = work / "usb_pins.json", work / "routed.json"
    lpf = str(CASES / "usb_pins.lpf")
    sources = " ".join(["rtl/common/sync_bit.sv", str(CASES / "usb_pins.sv")])
    steps = [
        ["yosys", "-q", "-p", f"read_slang {sources} --top usb_pins; "
                              f"synth_ecp5 -nowidelut -top usb_pins -json {netlist}"],
        ["nextpnr-ecp5", *DEVICE, "--json", str(netlist), "--lpf", lpf, "--seed", "1", "--threads", "1",
         "--write", str(routed_json), "--quiet"],
        ["nextpnr-ecp5", *DEVICE, "--json", str(routed_json), "--lpf", lpf, "--no-place", "--no-route",
         "--threads", "1", "--sdf", str(work / "routed.sdf"), "--quiet"],
    ]
    for step in steps:
        result = run(step)
        assert result.returncode == 0, f"{step[0]} failed:\n{result.stderr[-3000:]}"
    return work


def test_usb_io_registers_found(usb_routed):
    result = check(usb_routed / "routed.sdf", CASES / "usb_pins.csv", usb_routed / "usb_pins.json")
    assert result.returncode == 0, result.stdout + result.stderr
    assert re.search(r"pin\s+usb\s+io_register\s+10/10\s+10 ", result.stdout), result.stdout
    assert re.search(r"pin\s+mem\s+sync_bit\s+1/1\s+1 ", result.stdout), result.stdout


def test_usb_io_register_count_mismatch_fails(usb_routed, tmp_path):
    rows = (CASES / "usb_pins.csv").read_text().replace("usb_txe_n,10,no", "usb_txe_n,11,no")
    listing = tmp_path / "list.csv"
    listing.write_text(rows)
    result = check(usb_routed / "routed.sdf", listing, usb_routed / "usb_pins.json")
    assert result.returncode == 1
    assert "10 of 11 io_register instances found" in result.stdout, result.stdout

# ----------------------------------------------------------------------------
# Reset assertions of other domains
# ----------------------------------------------------------------------------
# A register of a running domain must not change on another domain's reset
# unless a synchronizer in its own clock or a routed bound sits between them.

RESET_TOOL = ROOT / "tools" / "reset_crossing.py"
RESET_CASES = ROOT / "tests" / "cases" / "reset_crossing"
DOMAINS = ROOT / "flow" / "domains.csv"
PLANT_SOURCES = ["rtl/common/reset_sync.sv", "rtl/common/sync_bit.sv",
                 str((RESET_CASES / "two_resets.sv").relative_to(ROOT))]


def reset_check(*arguments):
    return run([sys.executable, str(RESET_TOOL), *map(str, arguments)], timeout=900)


@pytest.fixture(scope="module")
def two_resets(tmp_path_factory):
    work = tmp_path_factory.mktemp("two_resets")
    netlists = {}
    for name, value in (("joint", 0), ("synchronized", 1)):
        sources = [argument for source in PLANT_SOURCES for argument in ("--source", source)]
        result = reset_check("--build", work / name, "--top", "two_resets", *sources,
                             "--parameter", f"SYNCHRONIZED={value}", "--domains", RESET_CASES / "domains.csv")
        assert result.returncode in (0, 1), result.stdout + result.stderr
        netlists[name] = work / name / "elaborated.json"
    return netlists


# Each worker elaborates into its own folder, and the report is kept in build.
@pytest.fixture(scope="module")
def image_report(tmp_path_factory):
    result = reset_check("--build", tmp_path_factory.mktemp("image"), "--domains", DOMAINS, "--list", LIST)
    report = ROOT / "build" / "reset_crossing" / "report.txt"
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text(result.stdout + result.stderr)
    return result


def test_image_clocks_and_resets_are_the_plan(image_report):
    assert image_report.returncode in (0, 1), image_report.stderr[-3000:]
    text = re.sub(r" +", " ", image_report.stdout)
    for line in ["solve clk_solve clocks.pll_a CLKOP", "sample clk_sample clocks.pll_a CLKOS",
                 "mem clk_mem clocks.pll_b CLKOP", "usb clk_usb usb_pll CLKOS",
                 "rst_solve_n solve clocks.solve_reset from clocks.pll_a LOCK, pin rst_n_ext, "
                 "register bridge.system.domain_reset (mem)",
                 "rst_sample_n sample clocks.sample_reset from clocks.pll_a LOCK, pin rst_n_ext, "
                 "register bridge.system.domain_reset (mem)",
                 "rst_mem_n mem clocks.mem_reset from clocks.pll_b LOCK, pin rst_n_ext",
                 "rst_usb_n usb clocks.usb_reset from pin rst_n_ext",
                 "usb link reset usb bridge.usb_link_reset from register bridge.monitor.link_up (mem), "
                 "register clocks.usb_reset.chain (usb)"]:
        assert f"\n {line} " in text or f"\n {line}\n" in text, f"not in the report: {line}"


def test_image_registers_see_no_other_domain_reset(image_report):
    print(image_report.stdout)
    assert image_report.returncode == 0, \
        "\n".join(image_report.stdout.splitlines()[-2:]) + image_report.stderr[-3000:]
    assert "PASS no register of a running domain changes on another domain's reset" in image_report.stdout


def test_domains_are_the_reset_plan():
    chapter = (ROOT / "doc" / "spec" / "clocks.rst").read_text()
    resets = chapter.split("\nResets\n------\n", 1)[1].split("\nReset release\n", 1)[0]
    planned = set()
    for line in resets.splitlines():
        match = re.match(r"(``\w+``|usb link reset)\s+(\w+)\s+.*\s``([\w.]+)``$", line)
        if match:
            planned.add((match.group(1).strip("`"), match.group(2), match.group(3)))
    listed = {(row["reset"], row["domain"], row["synchronizer"]) for row in csv.DictReader(DOMAINS.open())}
    assert planned and listed == planned, f"flow/domains.csv {sorted(listed)}, Resets table {sorted(planned)}"


def test_joint_reset_fails(two_resets):
    result = reset_check("--netlist", two_resets["joint"], "--top", "two_resets",
                         "--domains", RESET_CASES / "domains.csv")
    assert result.returncode == 1, result.stdout + result.stderr
    assert re.search(r"^  dst\s+src_rst_n\s+\(top\): up$", result.stdout, re.M), result.stdout
    assert re.search(r"^  dst\s+src_rst_n\s+\(top\): count$", result.stdout, re.M), result.stdout


def test_synchronized_reset_passes(two_resets):
    result = reset_check("--netlist", two_resets["synchronized"], "--top", "two_resets",
                         "--domains", RESET_CASES / "domains.csv")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS" in result.stdout


def test_bounded_assertion_paths_pass(two_resets, tmp_path):
    listing = tmp_path / "list.csv"
    header = "source,destination,signals,block,instance,count,per_lane,bound_ns\n"
    listing.write_text(header + "src,dst,half assertion,reset_assert,half_reset|up|count,3,no,5.000\n")
    result = reset_check("--netlist", two_resets["joint"], "--top", "two_resets",
                         "--domains", RESET_CASES / "domains.csv", "--list", listing)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "0 cleared, 0 reading and 3 listed register cells" in result.stdout
    listing.write_text(header + "src,dst,half assertion,reset_assert,half_reset|up,2,no,5.000\n")
    result = reset_check("--netlist", two_resets["joint"], "--top", "two_resets",
                         "--domains", RESET_CASES / "domains.csv", "--list", listing)
    assert result.returncode == 1, result.stdout + result.stderr
    listing.write_text(header + "src,dst,half assertion,reset_assert,half_reset|up|count,3,no,-\n")
    result = reset_check("--netlist", two_resets["joint"], "--top", "two_resets",
                         "--domains", RESET_CASES / "domains.csv", "--list", listing)
    assert result.returncode == 2, result.stdout + result.stderr


def test_missing_netlist_fails(tmp_path):
    result = reset_check("--netlist", tmp_path / "none.json", "--top", "two_resets",
                         "--domains", RESET_CASES / "domains.csv")
    assert result.returncode == 2 and "cannot read the netlist" in result.stderr, result.stderr


def test_unknown_clock_fails(two_resets, tmp_path):
    domains = tmp_path / "domains.csv"
    domains.write_text("domain,clock,reset,synchronizer\nsrc,clk_src,src_rst_n,src_reset\n")
    result = reset_check("--netlist", two_resets["synchronized"], "--top", "two_resets", "--domains", domains)
    assert result.returncode == 2, result.stdout + result.stderr
    assert "is clocked by pin clk_dst, which is no domain's clock" in result.stderr, result.stderr


def test_unknown_reset_net_fails(two_resets, tmp_path):
    domains = tmp_path / "domains.csv"
    domains.write_text("domain,clock,reset,synchronizer\nsrc,clk_src,src_rst_n,src_reset\n"
                       "dst,clk_dst,dst_rst_n,half_reset\n")
    result = reset_check("--netlist", two_resets["synchronized"], "--top", "two_resets", "--domains", domains)
    assert result.returncode == 2, result.stdout + result.stderr
    assert "asynchronous input from pin dst_arst_n" in result.stderr, result.stderr


def test_unclassified_cell_fails(two_resets, tmp_path):
    design = json.loads(two_resets["synchronized"].read_text())
    cells = design["modules"]["two_resets"]["cells"]
    name = next(name for name, cell in cells.items() if cell["type"] == "$aldff")
    cells[name]["type"] = "$dlatch"
    altered = tmp_path / "latch.json"
    altered.write_text(json.dumps(design))
    result = reset_check("--netlist", altered, "--top", "two_resets", "--domains", RESET_CASES / "domains.csv")
    assert result.returncode == 2 and "cannot be classified" in result.stderr, result.stderr


def test_malformed_cell_fails(two_resets, tmp_path):
    design = json.loads(two_resets["synchronized"].read_text())
    cells = design["modules"]["two_resets"]["cells"]
    name = next(name for name, cell in cells.items() if cell["type"] == "$aldff")
    del cells[name]["connections"]["ALOAD"]
    altered = tmp_path / "malformed.json"
    altered.write_text(json.dumps(design))
    result = reset_check("--netlist", altered, "--top", "two_resets", "--domains", RESET_CASES / "domains.csv")
    assert result.returncode == 2 and "netlist of unexpected form" in result.stderr, result.stderr
