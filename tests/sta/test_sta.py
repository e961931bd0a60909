import hashlib
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
HOLD = ROOT / "scripts" / "sta_hold.py"
CDC = ROOT / "scripts" / "cdc_report.py"
RTL = ROOT / "rtl"
BUILD = ROOT / "build" / "sta" / "tests"
SOURCES = [RTL / "lib" / name for name in ("ecp5_cells.sv", "reset_sync.sv", "reset_copy.sv", "sync_bit.sv",
                                           "pulse_sync.sv", "gray_sync.sv", "reset_handshake.sv",
                                           "async_fifo.sv")] + [RTL / "reg_crossing.sv",
                                                                Path(__file__).with_name("two_clock.sv")]
CLOCKS = ["--clock", "clk_a=100", "--clock", "clk_b=75"]
TABLE = ["--table", ROOT / "tests" / "cases" / "sta_two_clock_crossings.rst"]
PARTIAL = TABLE + ["--partial"]
PHASE_TABLE = ["--table", ROOT / "tests" / "cases" / "sta_phase_crossings.rst"]
UPLIFT = 1.1
PLAN = ROOT / "doc" / "clocks.rst"
SKEW_ROW = re.compile(r"^(Skew between global clock branches \(A\)\s+)(\d+\.\d+)( ns)", re.MULTILINE)
BAND_ROW = re.compile(r"^(Hold guard band after the branch skew\s+)(\d+\.\d+)( ns)", re.MULTILINE)


def run(script, *arguments):
    result = subprocess.run([sys.executable, str(script), *map(str, arguments)], capture_output=True, text=True,
                            timeout=300)
    return result.returncode, result.stdout + result.stderr


# ROUTED TWO-CLOCK DESIGNS

def tool_versions():
    versions = []
    for command in (["yosys", "-V"], ["nextpnr-ecp5", "--version"]):
        if shutil.which(command[0]) is None:
            pytest.fail(f"{command[0]} is not on PATH, so the routed designs cannot be built")
        result = subprocess.run(command, capture_output=True, text=True)
        versions.append(result.stdout + result.stderr)
    return "".join(versions)


def build_designs(prefix, sources, top, parameter, variants, placement, after_synthesis=""):
    """Synthesize and route each variant of a test design once per tool version and source."""
    digest = hashlib.sha256((tool_versions() + after_synthesis).encode())
    for source in sources:
        digest.update(source.read_bytes())
    folder = BUILD / (prefix + digest.hexdigest()[:16])
    folder.mkdir(parents=True, exist_ok=True)
    files = " ".join(str(s) for s in sources if s.suffix == ".sv")
    jobs = {}
    for name, value in variants.items():
        if (folder / f"{name}.done").exists():
            continue
        script = (f"set -e; cd {folder}; "
                  f"TMPDIR=/tmp yosys -q -l {name}_yosys.log -p 'read_slang {files} --top {top} "
                  f"-G {parameter}={value}; synth_ecp5 -nowidelut -top {top}; {after_synthesis}; "
                  f"write_json {name}.json'; "
                  f"nextpnr-ecp5 --85k --package CABGA554 --speed 7 {placement} --json {name}.json "
                  f"--seed 1 --sdf {name}.sdf --write {name}_routed.json -l {name}_pnr.log > /dev/null 2>&1; "
                  f"touch {name}.done")
        jobs[name] = subprocess.Popen(["bash", "-c", script])
    for name, job in jobs.items():
        if job.wait(timeout=600) != 0:
            pytest.fail(f"building the {name} design failed, see {folder}")
    return folder


@pytest.fixture(scope="session")
def routed():
    return build_designs("", SOURCES, "two_clock", "RAW_CROSSING", {"safe": 0, "raw": 1},
                         "--out-of-context --freq 100 --placer static --timing-allow-fail")


def plan_skew():
    match = SKEW_ROW.search(PLAN.read_text())
    assert match, "the clock plan has no row for the skew between global clock branches"
    return float(match.group(2))


def plan_with(tmp_path, skew):
    """The clock plan with another skew between global clock branches."""
    path = tmp_path / f"clocks_{skew}.rst"
    path.write_text(SKEW_ROW.sub(lambda m: f"{m.group(1)}{skew:.3f}{m.group(3)}", PLAN.read_text()))
    return path


def test_hold_passes_on_routed_design(routed, tmp_path):
    code, text = run(HOLD, routed / "safe_routed.json", routed / "safe.sdf", *CLOCKS, "--json", tmp_path / "h.json")
    assert code == 0, text
    result = json.loads((tmp_path / "h.json").read_text())
    assert set(result["domains"]) == {"clk_a", "clk_b"}
    for domain in result["domains"].values():
        assert domain["paths"] > 50
        assert 0 < domain["worst_slack"] < 2
    assert "clock ports without a clock tree" in text
    assert len(result["worst"]) == 10


def test_margin_is_subtracted(routed, tmp_path):
    slacks = []
    for margin in ("0", "0.25"):
        code, text = run(HOLD, routed / "safe_routed.json", routed / "safe.sdf", *CLOCKS, "--margin", margin,
                         "--json", tmp_path / "h.json")
        assert code == 0, text
        slacks.append(json.loads((tmp_path / "h.json").read_text())["domains"]["clk_a"]["worst_slack"])
    assert slacks[0] - slacks[1] == pytest.approx(0.25)


def test_hold_fails_on_raised_hold_requirement(routed, tmp_path):
    # Raise the hold time of one flip-flop on the real routed design.
    text = (routed / "safe.sdf").read_text()
    target = "(INSTANCE level_seen_TRELLIS_FF_Q)"
    assert target in text
    head, tail = text.split(target, 1)
    block, rest = tail.split("  (CELL\n", 1)
    changed = block.replace("(0:0:0) (215:241:268)", "(0:0:0) (3000:3000:3000)")
    changed = changed.replace("(0:0:0) (240:254:268)", "(0:0:0) (3000:3000:3000)")
    assert changed != block
    bad = tmp_path / "bad.sdf"
    bad.write_text(head + target + changed + "  (CELL\n" + rest)
    code, report = run(HOLD, routed / "safe_routed.json", bad, *CLOCKS, "--json", tmp_path / "h.json")
    assert code == 1, report
    result = json.loads((tmp_path / "h.json").read_text())
    assert result["worst"][0]["endpoint"].startswith("level_seen_TRELLIS_FF_Q/")
    # a route of under 1.5 ns against the raised 3 ns hold time
    assert result["worst"][0]["slack"] < -1.5


def test_crossings_of_routed_design(routed, tmp_path):
    code, text = run(CDC, routed / "safe_routed.json", routed / "safe.sdf", RTL, *CLOCKS, *TABLE,
                     "--json", tmp_path / "c.json")
    assert code == 0, text
    result = json.loads((tmp_path / "c.json").read_text())
    kinds = {entry["kind"] for entry in result["synchronized"]}
    assert kinds == {"sync_bit", "pulse_sync", "gray_sync", "async_fifo", "reset_sync", "reset_copy"}
    assert {entry["kind"] for entry in result["held"]} == {"async_fifo word", "reg_crossing request",
                                                           "reg_crossing reply"}
    assert result["block_ram"] and not result["unsynchronized"]
    gray = next(e for e in result["synchronized"] if e["kind"] == "gray_sync")
    assert gray["bits"] == 8 and gray["bound"] == pytest.approx(10.0) and 0 < gray["skew"] < gray["max"]
    level = next(e for e in result["synchronized"] if e["instance"] == "level_sync")
    assert level["bits"] == 1 and level["bound"] == pytest.approx(13.333, abs=1e-3)
    word = next(e for e in result["held"] if e["kind"] == "async_fifo word")
    assert word["bits"] == 8 and word["bound"] == pytest.approx(26.667, abs=1e-3)


def test_unsynchronized_crossing_fails(routed, tmp_path):
    code, text = run(CDC, routed / "raw_routed.json", routed / "raw.sdf", RTL, *CLOCKS, *TABLE,
                     "--json", tmp_path / "c.json")
    assert code == 1, text
    result = json.loads((tmp_path / "c.json").read_text())
    assert len(result["unsynchronized"]) == 8
    assert all(entry["endpoint"].startswith("raw_") for entry in result["unsynchronized"])


@pytest.mark.parametrize("clock, kind", [("clk_a=5000", "gray_sync"), ("clk_b=2000", "sync_bit")])
def test_exceeded_bound_fails(routed, tmp_path, clock, kind):
    clocks = ["--clock", "clk_a=100", "--clock", "clk_b=75", "--clock", clock]
    code, text = run(CDC, routed / "safe_routed.json", routed / "safe.sdf", RTL, *clocks, *TABLE,
                     "--json", tmp_path / "c.json")
    assert code == 1, text
    result = json.loads((tmp_path / "c.json").read_text())
    assert any(e["kind"] == kind and e["slack"] < 0 for e in result["synchronized"])


def test_crossing_report_needs_periods(routed):
    code, text = run(CDC, routed / "safe_routed.json", routed / "safe.sdf", RTL, *TABLE)
    assert code == 2 and "no known period" in text


# HAND-WRITTEN NETLISTS

def flip_flop(clock, data, q, data_pin="M", src="", inverted=False):
    return {"type": "TRELLIS_FF", "parameters": {"CLKMUX": "INV" if inverted else "CLK", "GSR": "DISABLED"},
            "attributes": {"NEXTPNR_BEL": "X1/Y1/SLICEA.FF0", "src": src},
            "port_directions": {"CLK": "input", data_pin: "input", "Q": "output"},
            "connections": {"CLK": [clock], data_pin: [data], "Q": [q]}}


def lut(a, f):
    return {"type": "TRELLIS_COMB", "parameters": {"MODE": "LOGIC", "INITVAL": "0000000000000010"},
            "attributes": {"NEXTPNR_BEL": "X1/Y1/SLICEA.K0"},
            "port_directions": {"A": "input", "F": "output"}, "connections": {"A": [a], "F": [f]}}


def netlist(cells, nets, ports):
    return {"creator": "Next Generation Place and Route (Version nextpnr-0.11.1)",
            "modules": {"top": {"settings": {"arch.speed": "7"}, "attributes": {}, "ports": ports,
                                "cells": cells,
                                "netnames": {name: {"bits": [bit], "attributes": attrs}
                                             for name, (bit, attrs) in nets.items()}}}}


def sdf_text(cells, wires, hold=268):
    lines = ["(DELAYFILE", '  (SDFVERSION "3.0")', '  (DESIGN "top")', '  (VENDOR "nextpnr")',
             '  (PROGRAM "nextpnr")', "  (DIVIDER /)", "  (TIMESCALE 1ps)",
             "  (CELL", '    (CELLTYPE "top")', "    (INSTANCE )", "    (DELAY", "      (ABSOLUTE"]
    for source, sink, delay in wires:
        lines.append(f"        (INTERCONNECT {source} {sink} ({delay}:{delay}:{delay}) ({delay}:{delay}:{delay}))")
    lines += ["      )", "    )", "  )"]
    for name, cell in cells.items():
        lines += ["  (CELL", f'    (CELLTYPE "{cell["type"]}")', f"    (INSTANCE {name})"]
        if cell["type"] == "TRELLIS_FF":
            data = "M" if "M" in cell["connections"] else "DI"
            edge = "negedge" if cell["parameters"]["CLKMUX"] == "INV" else "posedge"
            lines += ["    (DELAY", "      (ABSOLUTE", "        (IOPATH CLK Q (379:419:460) (379:419:460))",
                      "      )", "    )", "    (TIMINGCHECK",
                      f"      (SETUPHOLD (posedge {data}) ({edge} CLK) (0:0:0) ({hold - 28}:{hold - 14}:{hold}))",
                      f"      (SETUPHOLD (negedge {data}) ({edge} CLK) (0:0:0) ({hold - 28}:{hold - 14}:{hold}))",
                      "    )"]
        elif cell["type"] == "TRELLIS_COMB":
            lines += ["    (DELAY", "      (ABSOLUTE", "        (IOPATH A F (176:192:208) (176:192:208))",
                      "      )", "    )"]
        lines.append("    )")
    lines.append(")")
    return "\n".join(lines) + "\n"


def write_case(folder, name, cells, nets, ports, wires, hold=268):
    (folder / f"{name}.json").write_text(json.dumps(netlist(cells, nets, ports)))
    (folder / f"sta_{name}.sdf").write_text(sdf_text(cells, wires, hold))
    return folder / f"{name}.json", folder / f"sta_{name}.sdf"


def single_clock(tmp_path, hold):
    cells = {"first": flip_flop(2, 3, 4), "logic": lut(4, 5), "second": flip_flop(2, 5, 6)}
    nets = {"clk": (2, {}), "din": (3, {}), "first_q": (4, {}), "sum": (5, {}), "dout": (6, {})}
    ports = {"clk": {"direction": "input", "bits": [2]}, "din": {"direction": "input", "bits": [3]},
             "dout": {"direction": "output", "bits": [6]}}
    wires = [("first/Q", "logic/A", 20), ("logic/F", "second/M", 30)]
    return write_case(tmp_path, "single", cells, nets, ports, wires, hold)


def test_fixture_hold_slack_arithmetic(tmp_path):
    design, sdf = single_clock(tmp_path, hold=268)
    code, text = run(HOLD, design, sdf, "--json", tmp_path / "h.json")
    assert code == 0, text
    result = json.loads((tmp_path / "h.json").read_text())
    # 0.379 clock to Q, 0.020 + 0.176 + 0.030 on the way with the routed part lowered, 0.268 hold
    assert result["domains"]["clk"]["worst_slack"] == pytest.approx(0.379 + 0.176 + 0.05 / UPLIFT - 0.268)


def test_fixture_hold_violation_fails(tmp_path):
    design, sdf = single_clock(tmp_path, hold=900)
    code, text = run(HOLD, design, sdf, "--json", tmp_path / "h.json")
    assert code == 1, text
    result = json.loads((tmp_path / "h.json").read_text())
    assert result["negative"] == 1
    assert result["worst"][0]["endpoint"] == "second/M"
    assert result["worst"][0]["slack"] == pytest.approx(0.379 + 0.176 + 0.05 / UPLIFT - 0.9)


def test_fixture_domain_without_paths_fails(tmp_path):
    cells = {"first": flip_flop(2, 3, 4), "second": flip_flop(7, 4, 6)}
    nets = {"clk_a": (2, {}), "clk_b": (7, {}), "din": (3, {}), "first_q": (4, {}), "dout": (6, {})}
    ports = {"clk_a": {"direction": "input", "bits": [2]}, "clk_b": {"direction": "input", "bits": [7]},
             "din": {"direction": "input", "bits": [3]}, "dout": {"direction": "output", "bits": [6]}}
    design, sdf = write_case(tmp_path, "no_paths", cells, nets, ports, [("first/Q", "second/M", 40)])
    code, text = run(HOLD, design, sdf)
    assert code == 1 and "no paths" in text, text


def two_clock_case(tmp_path, through_logic=False, flagged=True):
    rtl = tmp_path / "rtl"
    rtl.mkdir(exist_ok=True)
    shutil.copy(RTL / "lib" / "sync_bit.sv", rtl)
    block = next(n for n, line in enumerate((rtl / "sync_bit.sv").read_text().splitlines(), 1) if "always_ff" in line)
    attrs = {"async_reg": "true", "hdlname": "level_sync stages"} if flagged else {}
    cells = {"source": flip_flop(2, 3, 4), "other": flip_flop(2, 4, 10),
             "meta": flip_flop(7, 5 if through_logic else 4, 6, src=f"../rtl/lib/sync_bit.sv:{block}.3"),
             "stable": flip_flop(7, 6, 8, src=f"../rtl/lib/sync_bit.sv:{block}.3")}
    wires = [("source/Q", "meta/M", 400), ("source/Q", "other/M", 40), ("meta/Q", "stable/M", 30)]
    nets = {"clk_a": (2, {}), "clk_b": (7, {}), "din": (3, {}), "level": (4, {}),
            "level_sync.stages[0]": (6, attrs), "level_seen": (8, {}), "spare": (10, {})}
    if through_logic:
        cells["logic"] = lut(4, 5)
        nets["level_inverted"] = (5, {})
        wires[0] = ("source/Q", "logic/A", 200)
        wires.append(("logic/F", "meta/M", 200))
    ports = {"clk_a": {"direction": "input", "bits": [2]}, "clk_b": {"direction": "input", "bits": [7]},
             "din": {"direction": "input", "bits": [3]}, "level_seen": {"direction": "output", "bits": [8]},
             "spare": {"direction": "output", "bits": [10]}}
    design, sdf = write_case(tmp_path, "crossing", cells, nets, ports, wires)
    return design, sdf, rtl


def test_fixture_synchronized_crossing_passes(tmp_path):
    design, sdf, rtl = two_clock_case(tmp_path)
    code, text = run(CDC, design, sdf, rtl, "--clock", "clk_a=100", "--clock", "clk_b=75", *PARTIAL,
                     "--json", tmp_path / "c.json")
    assert code == 0, text
    entry = json.loads((tmp_path / "c.json").read_text())["synchronized"][0]
    assert (entry["kind"], entry["instance"], entry["bits"]) == ("sync_bit", "level_sync", 1)
    assert entry["max"] == pytest.approx(0.46 + 0.4)


def test_fixture_unsynchronized_crossing_fails(tmp_path):
    design, sdf, rtl = two_clock_case(tmp_path, flagged=False)
    json_text = json.loads(design.read_text())
    json_text["modules"]["top"]["cells"]["meta"]["attributes"]["src"] = ""
    design.write_text(json.dumps(json_text))
    code, text = run(CDC, design, sdf, rtl, "--clock", "clk_a=100", "--clock", "clk_b=75", *PARTIAL,
                     "--json", tmp_path / "c.json")
    assert code == 1, text
    entry = json.loads((tmp_path / "c.json").read_text())["unsynchronized"][0]
    assert entry["endpoint"] == "meta/M" and "recognised synchronizer" in entry["reason"]


def test_fixture_logic_before_synchronizer_fails(tmp_path):
    design, sdf, rtl = two_clock_case(tmp_path, through_logic=True)
    code, text = run(CDC, design, sdf, rtl, "--clock", "clk_a=100", "--clock", "clk_b=75", *PARTIAL)
    assert code == 1 and "passes through logic" in text, text


def test_fixture_phase_related_clocks(tmp_path):
    # PLL0 as in the top level: 750 MHz VCO, sdram and capture at 125 MHz, capture 4 ns later.
    def bits(value):
        return format(value, "032b")
    pll = {"type": "EHXPLLL",
           "parameters": {"CLKI_DIV": bits(1), "CLKFB_DIV": bits(3), "CLKOP_DIV": bits(10), "CLKOS_DIV": bits(6),
                          "CLKOS2_DIV": bits(6), "CLKOP_CPHASE": bits(9), "CLKOS_CPHASE": bits(5),
                          "CLKOS2_CPHASE": bits(8), "FEEDBK_PATH": "CLKOP"},
           "attributes": {"NEXTPNR_BEL": "X124/Y94/EHXPLL_LR"},
           "port_directions": {"CLKI": "input", "CLKFB": "input", "CLKOP": "output", "CLKOS": "output",
                               "CLKOS2": "output"},
           "connections": {"CLKI": [2], "CLKFB": [20], "CLKOP": [20], "CLKOS": [21], "CLKOS2": [22]}}
    cells = {"pll": pll, "captured": flip_flop(22, 3, 4), "read": flip_flop(21, 4, 5),
             "write": flip_flop(21, 5, 6), "out": flip_flop(22, 6, 7, inverted=True)}
    nets = {"clk_osc": (2, {}), "clk_core": (20, {}), "clk_sdram": (21, {}), "clk_capture": (22, {}),
            "pad": (3, {}), "dq_captured": (4, {}), "dq_read": (5, {}), "dq_write": (6, {}), "dq_out": (7, {})}
    ports = {"clk_osc": {"direction": "input", "bits": [2]}, "pad": {"direction": "input", "bits": [3]},
             "dq_out": {"direction": "output", "bits": [7]}}
    wires = [("captured/Q", "read/M", 1000), ("read/Q", "write/M", 100), ("write/Q", "out/M", 2000),
             ("pll/CLKOS", "read/CLK", 0), ("pll/CLKOS", "write/CLK", 0), ("pll/CLKOS2", "captured/CLK", 0),
             ("pll/CLKOS2", "out/CLK", 0)]
    design, sdf = write_case(tmp_path, "related", cells, nets, ports, wires)
    code, text = run(HOLD, design, sdf, "--clock", "clk_osc=25", "--json", tmp_path / "h.json")
    assert code == 0, text
    domains = json.loads((tmp_path / "h.json").read_text())["domains"]
    # related paths carry the assumed 0.1 ns PLL phase error, same-clock paths no margin
    assert domains["clk_capture"]["worst_slack"] == pytest.approx(0.379 + 2.0 / UPLIFT - 0.268 - 0.1)
    assert domains["clk_sdram"]["worst_slack"] == pytest.approx(0.379 + 0.1 / UPLIFT - 0.268)
    code, text = run(CDC, design, sdf, RTL, "--clock", "clk_osc=25", *PHASE_TABLE, "--json", tmp_path / "c.json")
    assert code == 0, text
    related = {(e["launch"], e["capture"]): e for e in json.loads((tmp_path / "c.json").read_text())["related"]}
    # capture rises at 4 ns, so the sdram edge that must not see the new word is 4 ns before its launch
    assert related[("clk_capture", "clk_sdram")]["setup_slack"] == pytest.approx(4.0 - 1.46 - 0.1)
    assert related[("clk_capture", "clk_sdram")]["hold_slack"] == pytest.approx(
        0.379 + 1.0 / UPLIFT + 4.0 - 0.268 - 0.1)
    assert related[("clk_sdram", "clk_capture")]["setup_slack"] == pytest.approx(8.0 - 2.46 - 0.1)
    assert related[("clk_sdram", "clk_capture")]["hold_slack"] == pytest.approx(0.379 + 2.0 / UPLIFT - 0.268 - 0.1)


@pytest.mark.parametrize("damage, message", [
    (lambda s: s.replace("(IOPATH A F", "(COND A (IOPATH A F", 1), "not understood"),
    (lambda s: s.replace("        (INTERCONNECT logic/F second/M (30:30:30) (30:30:30))\n", ""), "without an SDF"),
    (lambda s: s.replace("(INSTANCE logic)", "(INSTANCE logic2)"), "disagree"),
    (lambda s: s.replace("(TIMESCALE 1ps)", ""), "TIMESCALE"),
    (lambda s: s.rstrip()[:-1], "ends inside"),
])
def test_fixture_unreadable_sdf_cannot_run(tmp_path, damage, message):
    design, sdf = single_clock(tmp_path, hold=268)
    sdf.write_text(damage(sdf.read_text()))
    code, text = run(HOLD, design, sdf)
    assert code == 2 and message in text, text


def test_fixture_unknown_cell_cannot_run(tmp_path):
    design, sdf = single_clock(tmp_path, hold=268)
    data = json.loads(design.read_text())
    data["modules"]["top"]["cells"]["logic"]["type"] = "PCSCLKDIV"
    design.write_text(json.dumps(data))
    code, text = run(HOLD, design, sdf)
    assert code == 2 and "PCSCLKDIV" in text, text


# CLOCK TREE

SLICE_MIN, SLICE_MAX = 0.025153049078937386 * UPLIFT, 0.03306442788674524 * UPLIFT


def leaf(x, y, letter="A", extra=0):
    """Routing of one tile's clock leaf; extra pips stand for a longer branch."""
    index = "ABCD".index(letter)
    entries = [(f"X{x}/Y{y}/G_HPBX0000", "")]
    source = "G_HPBX0000"
    for step in range(extra):
        entries.append((f"X{x}/Y{y}/H01E{step:02d}01", f"X{x}/Y{y}/0_0_{source}->0_0_H01E{step:02d}01"))
        source = f"H01E{step:02d}01"
    entries += [(f"X{x}/Y{y}/CLK{index}", f"X{x}/Y{y}/0_0_{source}->0_0_CLK{index}"),
                (f"X{x}/Y{y}/MUXCLK{index}", f"X{x}/Y{y}/0_0_CLK{index}->0_0_MUXCLK{index}"),
                (f"X{x}/Y{y}/CLK{index}_SLICE", f"X{x}/Y{y}/0_0_MUXCLK{index}->0_0_CLK{index}_SLICE")]
    return entries


def clock_tree_case(tmp_path, extra=0, drop_leaf=False, far_route=300):
    # Pad, DCC and a global net as nextpnr writes them: DCC, centre, quadrant,
    # spine and branch, with the spine and branch links missing as in the database.
    trunk = [("X0/Y0/G_CLKO_RDCC0", ""),
             ("X0/Y0/G_HPFW0000", "X123/Y46/-123_-46_G_CLKO_RDCC0->-123_-46_G_HPFW0000"),
             ("X0/Y0/G_URPCLK0", "X68/Y22/-68_-22_G_HPFW0000->-68_-22_G_URPCLK0"),
             ("X77/Y22/G_VPTX0000", "X77/Y22/0_0_G_HPRX0000->0_0_G_VPTX0000"),
             ("X78/Y7/L_HPBX0000", "X78/Y7/0_0_G_VPTX0000->0_0_L_HPBX0000")]
    routing = trunk + leaf(80, 7) + leaf(90, 7, extra=extra)
    if drop_leaf:
        routing = [entry for entry in routing if entry[0] != "X90/Y7/CLK0_SLICE"]
    text = "".join(f"{wire};{pip};1;" for wire, pip in routing)
    pad = {"type": "TRELLIS_IO", "parameters": {"DIR": "INPUT"}, "attributes": {"NEXTPNR_BEL": "X0/Y47/PIOA"},
           "port_directions": {"B": "inout", "O": "output"}, "connections": {"B": [2], "O": [20]}}
    dcc = {"type": "DCCA", "parameters": {}, "attributes": {"NEXTPNR_BEL": "X123/Y46/RDCC0"},
           "port_directions": {"CLKI": "input", "CLKO": "output"}, "connections": {"CLKI": [20], "CLKO": [21]}}
    cells = {"clk$tr_io": pad, "dcc": dcc, "first": flip_flop(21, 3, 4), "second": flip_flop(21, 4, 5),
             "third": flip_flop(21, 4, 6)}
    cells["first"]["attributes"]["NEXTPNR_BEL"] = "X80/Y7/SLICEA.FF0"
    cells["second"]["attributes"]["NEXTPNR_BEL"] = "X80/Y7/SLICEA.FF1"
    cells["third"]["attributes"]["NEXTPNR_BEL"] = "X90/Y7/SLICEA.FF0"
    nets = {"clk": (2, {}), "clk_buffered": (20, {}), "$glbnet$clk": (21, {"ROUTING": text}), "din": (3, {}),
            "first_q": (4, {}), "near": (5, {}), "far": (6, {})}
    ports = {"clk": {"direction": "input", "bits": [2]}, "din": {"direction": "input", "bits": [3]},
             "near": {"direction": "output", "bits": [5]}, "far": {"direction": "output", "bits": [6]}}
    wires = [("clk$tr_io/O", "dcc/CLKI", 250), ("first/Q", "second/M", 300), ("first/Q", "third/M", far_route)]
    return write_case(tmp_path, "tree", cells, nets, ports, wires)


def hold_paths(tmp_path, design, sdf, *extra, skew=None):
    plan = PLAN if skew is None else plan_with(tmp_path, skew)
    code, text = run(HOLD, design, sdf, "--clock-spread", "0.6", "--clock-plan", plan, "--json", tmp_path / "h.json",
                     *extra)
    result = json.loads((tmp_path / "h.json").read_text()) if code != 2 else None
    paths = {entry["endpoint"]: entry for entry in result["worst"]} if result else {}
    return code, text, result, paths


def test_fixture_clock_arrival_from_routed_tree(tmp_path):
    design, sdf = clock_tree_case(tmp_path)
    code, text, result, paths = hold_paths(tmp_path, design, sdf, skew=0.0)
    assert code == 0, text
    assert result["branch_skew"] == 0.0
    # 250 ps pad to DCC, then six 50 ps pips and the slice pip; the spine and
    # branch links add nothing, and a single-valued delay is 0.6 early.
    late = 0.25 + 6 * 0.05 + SLICE_MAX
    early = 0.6 * (0.25 + 6 * 0.05) + SLICE_MIN
    assert result["clocks"]["clk"]["latest"] == pytest.approx(late)
    assert result["clocks"]["clk"]["earliest"] == pytest.approx(early)
    data = 0.379 + 0.3 / UPLIFT - 0.268
    # one slice: the whole clock path is shared, so the skew cancels
    near = paths["second/M"]
    assert near["credit"] == pytest.approx(late - early)
    assert near["slack"] == pytest.approx(data)
    # two tiles of one branch: only the path down to the branch is shared
    far = paths["third/M"]
    assert far["credit"] == pytest.approx(0.4 * (0.25 + 4 * 0.05))
    assert far["slack"] == pytest.approx(data - (late - early) + 0.4 * (0.25 + 4 * 0.05))
    assert result["exposed"]["paths"] == 1 and result["exposed"]["worst_slack"] == pytest.approx(far["slack"])


def far_slack(route=300):
    """Hold slack of third/M in the clock tree case without any branch skew."""
    late = 0.25 + 6 * 0.05 + SLICE_MAX
    early = 0.6 * (0.25 + 6 * 0.05) + SLICE_MIN
    return 0.379 + route / 1000 / UPLIFT - 0.268 - (late - early) + 0.4 * (0.25 + 4 * 0.05)


def far_route(after_skew):
    """Route in ps that leaves third/M after_skew ns of slack once the plan's skew is charged."""
    return round((plan_skew() + after_skew - far_slack(0)) * 1000 * UPLIFT)


def test_fixture_branch_skew_charged_below_spine_or_branch(tmp_path):
    design, sdf = clock_tree_case(tmp_path)
    code, text, result, paths = hold_paths(tmp_path, design, sdf, skew=0.3)
    assert code == 0, text
    assert result["branch_skew"] == 0.3
    assert paths["third/M"]["skew"] == 0.3
    assert paths["third/M"]["slack"] == pytest.approx(far_slack() - 0.3)
    # one slice shares the whole clock path, so nothing is charged
    assert paths["second/M"]["skew"] == 0.0
    assert result["exposed"]["paths"] == 1 and result["exposed"]["failing"] == 0
    assert result["exposed"]["worst_slack"] == pytest.approx(far_slack() - 0.3)


def test_fixture_exposed_path_under_plan_skew_fails(tmp_path):
    # A 150 ps route leaves the far path about 0.20 ns in the model, less
    # than the plan's skew.
    skew = plan_skew()
    assert far_slack(150) < skew
    design, sdf = clock_tree_case(tmp_path, far_route=150)
    code, text, result, paths = hold_paths(tmp_path, design, sdf)
    assert code == 1, text
    assert result["branch_skew"] == skew
    assert paths["third/M"]["slack"] == pytest.approx(far_slack(150) - skew)
    assert paths["second/M"]["slack"] > 0
    assert result["exposed"]["failing"] == 1 and result["exposed"]["units"] == {"clk third": 1}
    assert "1 fail, the worst" in text and "RESULT: FAIL" in text


def plan_with_band(tmp_path, band):
    path = tmp_path / f"clocks_band_{band}.rst"
    path.write_text(BAND_ROW.sub(lambda m: f"{m.group(1)}{band:.3f}{m.group(3)}", PLAN.read_text()))
    return path


def test_fixture_path_short_of_plan_band_fails(tmp_path):
    # The far path keeps about 0.035 ns after the skew, less than a 0.05 ns band.
    design, sdf = clock_tree_case(tmp_path, far_route=far_route(0.035))
    plan = plan_with_band(tmp_path, 0.05)
    code, text = run(HOLD, design, sdf, "--clock-spread", "0.6", "--clock-plan", plan, "--json", tmp_path / "h.json")
    assert code == 1, text
    result = json.loads((tmp_path / "h.json").read_text())
    assert result["band"] == 0.05 and result["short"] == 1
    assert result["negative"] == 0
    assert "1 paths keep less than the guard band of 0.050 ns" in text and "RESULT: FAIL" in text
    code, text = run(HOLD, design, sdf, "--clock-spread", "0.6", "--clock-plan", plan, "--band", "0.03")
    assert code == 0, text


def test_fixture_counts_short_of_each_band(tmp_path):
    skew = plan_skew()
    route = far_route(0.035)
    design, sdf = clock_tree_case(tmp_path, far_route=route)
    code, text = run(HOLD, design, sdf, "--clock-spread", "0.6", "--band", "0", "--json", tmp_path / "h.json")
    assert code == 0, text
    result = json.loads((tmp_path / "h.json").read_text())
    model = far_slack(route)
    assert result["short_at"] == {f"{skew + band:.2f}": int(model < skew + band) for band in (0.05, 0.1, 0.2)}
    assert result["short_at"]["0.55"] == 1 and skew == 0.5
    assert "0.05 ns (0.55 ns): 1, 0.10 ns (0.60 ns): 1, 0.20 ns (0.70 ns): 1" in text


def test_fixture_short_links_are_listed(tmp_path):
    route = far_route(0.035)
    design, sdf = clock_tree_case(tmp_path, far_route=route)
    code, text = run(HOLD, design, sdf, "--clock-spread", "0.6", "--band", "0", "--clock", "clk=75",
                     "--json", tmp_path / "h.json")
    assert code == 0, text
    links = {link["endpoint"]: link for link in json.loads((tmp_path / "h.json").read_text())["links"]}
    far = links["third/M"]
    assert far["source"] == "first" and far["driver"] == "first/Q" and far["direct"]
    assert far["slack"] == pytest.approx(far_slack(route) - plan_skew()) and far["skew"] == plan_skew()
    assert 10 < far["setup_slack"] < 13.333


def test_fixture_plan_without_band_cannot_run(tmp_path):
    design, sdf = clock_tree_case(tmp_path)
    plan = tmp_path / "plan.rst"
    plan.write_text(BAND_ROW.sub("", PLAN.read_text()))
    code, text = run(HOLD, design, sdf, "--clock-spread", "0.6", "--clock-plan", plan)
    assert code == 2 and "Hold guard band after the branch skew" in text and "expected one" in text, text


def test_fixture_plan_without_branch_skew_cannot_run(tmp_path):
    design, sdf = clock_tree_case(tmp_path)
    plan = tmp_path / "plan.rst"
    plan.write_text(SKEW_ROW.sub("Skew between global clock branches (A)  half a nanosecond", PLAN.read_text()))
    code, text = run(HOLD, design, sdf, "--clock-spread", "0.6", "--clock-plan", plan)
    assert code == 2 and "cannot read the skew" in text, text
    plan.write_text(SKEW_ROW.sub("", PLAN.read_text()))
    code, text = run(HOLD, design, sdf, "--clock-spread", "0.6", "--clock-plan", plan)
    assert code == 2 and "expected one" in text, text


def test_fixture_planted_clock_skew_fails(tmp_path):
    # Ten more pips in front of the far flip-flop's clock delay its capture by 0.5 ns.
    design, sdf = clock_tree_case(tmp_path, extra=10)
    code, text, result, paths = hold_paths(tmp_path, design, sdf)
    assert code == 1, text
    assert paths["third/M"]["slack"] < 0 and paths["second/M"]["slack"] > 0
    assert paths["third/M"]["capture_clock"][1] == pytest.approx(0.25 + 16 * 0.05 + SLICE_MAX)


def test_fixture_clock_pin_without_routing_cannot_run(tmp_path):
    design, sdf = clock_tree_case(tmp_path, drop_leaf=True)
    code, text, _, _ = hold_paths(tmp_path, design, sdf)
    assert code == 2 and "no routed wire X90/Y7/CLK0_SLICE" in text, text


def test_fixture_unordered_triple_cannot_run(tmp_path):
    design, sdf = clock_tree_case(tmp_path)
    sdf.write_text(sdf.read_text().replace("(300:300:300) (300:300:300)", "(300:200:100) (300:200:100)", 1))
    code, text, _, _ = hold_paths(tmp_path, design, sdf)
    assert code == 2 and "min:typ:max order" in text, text


def test_fixture_spread_is_taken_from_routed_nets(tmp_path):
    design, sdf = clock_tree_case(tmp_path)
    sdf.write_text(sdf.read_text().replace("first/Q second/M (300:300:300) (300:300:300)",
                                           "first/Q second/M (210:255:300) (210:255:300)"))
    code, text = run(HOLD, design, sdf, "--clock-plan", plan_with(tmp_path, 0.0), "--json", tmp_path / "h.json")
    assert code == 0, text
    assert json.loads((tmp_path / "h.json").read_text())["spread"] == pytest.approx(0.7)


# CROSSING TABLE

def table_without(tmp_path, instance):
    lines = (ROOT / "tests" / "cases" / "sta_two_clock_crossings.rst").read_text().splitlines(keepends=True)
    start = next(i for i, line in enumerate(lines) if line.startswith(f"   * - ``{instance}``"))
    end = next((i for i in range(start + 1, len(lines)) if lines[i].startswith("   * - ")), len(lines))
    table = tmp_path / "crossings.rst"
    table.write_text("".join(lines[:start] + lines[end:]))
    return table


def test_crossing_missing_from_table_fails(routed, tmp_path):
    table = table_without(tmp_path, "level_sync")
    code, text = run(CDC, routed / "safe_routed.json", routed / "safe.sdf", RTL, *CLOCKS, "--table", table,
                     "--json", tmp_path / "c.json")
    assert code == 1, text
    assert json.loads((tmp_path / "c.json").read_text())["unknown"] == [
        "  sync_bit level_sync.stages clk_a -> clk_b"]


def test_table_row_not_routed_fails(routed, tmp_path):
    table = tmp_path / "crossings.rst"
    table.write_text((ROOT / "tests" / "cases" / "sta_two_clock_crossings.rst").read_text() +
                     "   * - ``lost_sync``\n     - clk_a\n     - clk_b\n     - ``sync_bit``\n"
                     "     - 1 destination clock\n")
    arguments = [routed / "safe_routed.json", routed / "safe.sdf", RTL, *CLOCKS, "--table", table]
    code, text = run(CDC, *arguments)
    assert code == 1 and "lost_sync" in text and "NOT FOUND" in text, text
    code, text = run(CDC, *arguments, "--partial")
    assert code == 0, text


# INTERFACE BUDGETS

BUDGET = ROOT / "scripts" / "io_budget.py"
LVCMOS18_IN = (1.228, 1.352)


def sensor_pins_case(tmp_path, frequency=25.2, drop=None):
    """Three sensors as the top level places them: PCLK pin, DCC, global net, input registers in I/O cells."""
    cells, nets, ports, wires = {}, {}, {}, []
    bit = iter(range(2, 100000))
    for view in range(3):
        clock_pin, clock_pad, clock_net = next(bit), next(bit), next(bit)
        pclk = f"sensor{view}_pclk"
        cells[f"{pclk}$tr_io"] = {
            "type": "TRELLIS_IO", "parameters": {"DIR": "INPUT"},
            "attributes": {"NEXTPNR_BEL": f"X0/Y{10 + view}/PIOA", "IO_TYPE": "LVCMOS18"},
            "port_directions": {"B": "inout", "O": "output"}, "connections": {"B": [clock_pin], "O": [clock_pad]}}
        cells[f"dcc{view}"] = {"type": "DCCA", "parameters": {}, "attributes": {"NEXTPNR_BEL": f"X3/Y46/LDCC{view}"},
                               "port_directions": {"CLKI": "input", "CLKO": "output"},
                               "connections": {"CLKI": [clock_pad], "CLKO": [clock_net]}}
        wires.append((f"{pclk}$tr_io/O", f"dcc{view}/CLKI", 250))
        ports[pclk] = {"direction": "input", "bits": [clock_pin]}
        nets[pclk] = (clock_pin, {})
        nets[f"{pclk}_buffered"] = (clock_pad, {})
        routing = [(f"X0/Y0/G_CLKO_LDCC{view}", ""),
                   ("X0/Y0/G_HPFW0000", f"X3/Y46/-3_-46_G_CLKO_LDCC{view}->-3_-46_G_HPFW0000"),
                   ("X0/Y0/G_ULPCLK0", "X67/Y22/-67_-22_G_HPFW0000->-67_-22_G_ULPCLK0"),
                   ("X13/Y22/G_VPTX0000", "X13/Y22/0_0_G_HPRX0000->0_0_G_VPTX0000")]
        names = [f"sensor{view}_data[{b}]" for b in range(2, 10)] + [f"sensor{view}_fv", f"sensor{view}_lv"]
        data_bits = [next(bit) for _ in range(10)]
        ports[f"sensor{view}_data"] = {"direction": "input", "bits": data_bits}
        ports[f"sensor{view}_fv"] = {"direction": "input", "bits": [next(bit)]}
        ports[f"sensor{view}_lv"] = {"direction": "input", "bits": [next(bit)]}
        for row, name in enumerate(names, 20):
            if name == drop:
                continue
            port, _, index = name.partition("[")
            pin = ports[port]["bits"][int(index[:-1]) if index else 0]
            pad_out, captured = next(bit), next(bit)
            cells[f"{name}$tr_io"] = {
                "type": "TRELLIS_IO", "parameters": {"DIR": "INPUT"},
                "attributes": {"NEXTPNR_BEL": f"X0/Y{row}/PIOA", "IO_TYPE": "LVCMOS18"},
                "port_directions": {"B": "inout", "O": "output"}, "connections": {"B": [pin], "O": [pad_out]}}
            cells[f"{name}$tr_io$IOL"] = {
                "type": "IOLOGIC", "parameters": {"MODE": "IREG_OREG", "FF.INREGMODE": "FF", "CLKIMUX": "CLK"},
                "attributes": {"NEXTPNR_BEL": f"X0/Y{row}/IOLOGICA"},
                "port_directions": {"PADDI": "input", "CLK": "input", "INFF": "output"},
                "connections": {"PADDI": [pad_out], "CLK": [clock_net], "INFF": [captured]}}
            wires.append((f"{name}$tr_io/O", f"{name}$tr_io$IOL/PADDI", 50))
            nets[f"{name}_pad"] = (pad_out, {})
            nets[f"{name}_q"] = (captured, {})
            routing += [(f"X2/Y{row}/L_HPBX0000", f"X2/Y{row}/0_0_G_VPTX0000->0_0_L_HPBX0000"),
                        (f"X1/Y{row}/G_HPBX0000", ""),
                        (f"X1/Y{row}/JCLK0", f"X1/Y{row}/0_0_G_HPBX0000->0_0_JCLK0"),
                        (f"X0/Y{row}/JCLKA_IOLOGIC", f"X0/Y{row}/1_0_JCLK0->0_0_JCLKA_IOLOGIC")]
        nets[f"$glbnet${pclk}"] = (clock_net, {"ROUTING": "".join(f"{w};{p};1;" for w, p in routing)})
        for name in (f"sensor{view}_data", f"sensor{view}_fv", f"sensor{view}_lv"):
            for index, pin in enumerate(ports[name]["bits"]):
                nets[f"{name}_{index}"] = (pin, {})
    design, sdf = write_case(tmp_path, "sensors", cells, nets, ports, wires)
    lpf = tmp_path / "sensors.lpf"
    lpf.write_text("".join(f'FREQUENCY PORT "sensor{v}_pclk" {frequency} MHZ;\n' for v in range(3)))
    return design, sdf, lpf


def budget(tmp_path, design, sdf, lpf, *extra):
    code, text = run(BUDGET, design, sdf, "--lpf", lpf, "--interface", "sensor", "--clock-spread", "0.6",
                     "--json", tmp_path / "b.json", *extra)
    paths = json.loads((tmp_path / "b.json").read_text())["paths"] if code != 2 else []
    return code, text, {(p["interface"], p["path"]): p["slack"] for p in paths}


def test_fixture_sensor_budget(tmp_path):
    code, text, slacks = budget(tmp_path, *sensor_pins_case(tmp_path), "--ports")
    assert code == 0, text
    half = 1000.0 / 25.2 / 2
    data = (LVCMOS18_IN[0] + 0.05, LVCMOS18_IN[1] + 0.05)
    # pin buffer, 250 ps to the DCC, six 50 ps pips to the I/O register
    clock = (LVCMOS18_IN[0] + 0.6 * 0.55, LVCMOS18_IN[1] + 0.55)
    setup = min(half + 0.3 + clock[c] - (10.0 + 0.7 + data[c] + 0.378) for c in (0, 1))
    hold = min(0.0 + 0.3 + data[c] + half - (0.7 + clock[c] + 3.0 + 0.285) for c in (0, 1))
    for view in range(3):
        assert slacks[(f"sensor {view}", "setup at the rising edge")] == pytest.approx(setup)
        assert slacks[(f"sensor {view}", "hold at the rising edge before")] == pytest.approx(hold)
    assert f"sensor2_lv           in    {data[0]:.3f}  {data[1]:.3f}" in text


def test_fixture_budget_overrun_fails(tmp_path):
    # At 60 MHz the half period no longer covers the assumed 10 ns sensor output delay.
    code, text, slacks = budget(tmp_path, *sensor_pins_case(tmp_path, frequency=60))
    assert code == 1, text
    assert slacks[("sensor 0", "setup at the rising edge")] < 0


def test_fixture_budget_missing_port_cannot_run(tmp_path):
    code, text, _ = budget(tmp_path, *sensor_pins_case(tmp_path, drop="sensor1_fv"))
    assert code == 2 and "sensor1_fv is missing" in text, text


def test_fixture_budget_unparsed_sdf_cannot_run(tmp_path):
    design, sdf, lpf = sensor_pins_case(tmp_path)
    sdf.write_text(sdf.read_text().replace("(INTERCONNECT", "(PATHPULSE", 1))
    code, text, _ = budget(tmp_path, design, sdf, lpf)
    assert code == 2 and "not understood" in text, text


# BRIDGE CLOCK FEEDBACK
# PLL1 and the bridge pins routed alone on their real pins, once with the
# global buffer in the RTL and CLKFB taken from its output, as the top level
# has it, and once with nextpnr promoting the PLL output itself.

BRIDGE_SOURCES = [RTL / "lib" / name for name in ("ecp5_cells.sv", "ecp5_pll.sv", "reset_sync.sv")] + \
    [RTL / "usb_pads.sv", Path(__file__).with_name("bridge_clock.sv")]
PINS = ROOT / "constraints" / "alphard.lpf"


@pytest.fixture(scope="session")
def bridge():
    return build_designs("bridge-", BRIDGE_SOURCES + [PINS], "bridge_clock", "BUFFERED", {"buffered": 1, "direct": 0},
                         f"--lpf {PINS}")


def feedback_route(design):
    """Routed wires from the PLL feedback pin back to the first wire without a pip."""
    module = next(iter(json.loads(design.read_text())["modules"].values()))
    bit = module["cells"]["pll1"]["connections"]["CLKFB"][0]
    routing = next(net["attributes"]["ROUTING"] for net in module["netnames"].values()
                   if bit in net["bits"] and "ROUTING" in net["attributes"])
    fields = routing.split(";")
    uphill = {fields[i]: fields[i + 1] for i in range(0, len(fields) - 2, 3)}
    wire = next(w for w in uphill if w.endswith("/CLKFB_PLL"))
    route = [wire]
    while uphill.get(wire):
        x, y, dx, dy, source = re.match(r"X(\d+)/Y(\d+)/(-?\d+)_(-?\d+)_(.+)->", uphill[wire]).groups()
        wire = f"X{int(x) + int(dx)}/Y{int(y) + int(dy)}/{source}"
        route.append(wire)
    return route


def bridge_budget(folder, name, tmp_path, design=None, plan=PLAN):
    code, text = run(BUDGET, design or folder / f"{name}_routed.json", folder / f"{name}.sdf", "--lpf", PINS,
                     "--interface", "usb", "--ports", "--clock-plan", plan, "--json", tmp_path / f"{name}.json")
    assert code != 2, text
    result = json.loads((tmp_path / f"{name}.json").read_text())
    return code, text, {p["path"]: p for p in result["paths"]}


def pads_taps():
    match = re.search(r"localparam int INPUT_DELAY_TAPS = (\d+);", (RTL / "usb_pads.sv").read_text())
    assert match, "usb_pads.sv gives no tap count"
    return int(match.group(1))


def test_bridge_feedback_from_global_network(bridge, tmp_path):
    route = feedback_route(bridge / "buffered_routed.json")
    assert re.search(r"/G_HPBX\d{4}$", route[-1]), route
    code, text, paths = bridge_budget(bridge, "buffered", tmp_path)
    assert code == 0, text
    assert "through the clock tree" in text, text
    hold = paths["input hold"]
    assert hold["slack"] == pytest.approx(hold["insertion_allowed"] - plan_skew(), abs=1e-6)
    assert hold["slack"] > 0 and paths["input setup"]["slack"] > 0
    assert paths["output setup"]["slack"] > 0


def test_bridge_inputs_pass_the_delay_line(bridge, tmp_path):
    # 32 data inputs, usb_txe_n and usb_rxf_n, each with the RTL's taps
    code, text, _ = bridge_budget(bridge, "buffered", tmp_path)
    taps = pads_taps()
    rows = re.findall(r"  (usb_\S+)\s+in\s+([\d.]+)\s+([\d.]+)\s+clock \S+  delay line (\d+) taps", text)
    assert len(rows) == 34 and {int(row[3]) for row in rows} == {taps}, text
    # the late figure is the taps at 25 ps, the SDF's arc to the register and the pad
    sdf = (bridge / "buffered.sdf").read_text()
    arc = re.search(r"usb_txe_n\\\$tr_io\\\$IOL/INDD usb_txe_n\\\$tr_io\\\$IOL/DI \(\d+:\d+:(\d+)\)", sdf)
    pad = re.search(r"usb_txe_n\\\$tr_io/O usb_txe_n\\\$tr_io\\\$IOL/PADDI \(\d+:\d+:(\d+)\)", sdf)
    assert arc and pad, "the delay line's arcs are missing from the SDF"
    buffer = max(max(e["rising"][2], e["falling"][2]) for e in json.loads(TRELLIS_CELLS.read_text())[
        "PIO:IOTYPE=LVCMOS33"] if (e.get("from_pin"), e.get("to_pin")) == ("PAD", "PADDI")) / 1000
    row = next(row for row in rows if row[0] == "usb_txe_n")
    assert float(row[2]) == pytest.approx(buffer + int(pad.group(1)) / 1000 + taps * 0.025 + int(arc.group(1)) / 1000,
                                          abs=1e-3)


def test_bridge_input_hold_fails_without_taps(bridge, tmp_path):
    # The same routed design with every delay line set to no taps, as the
    # release had it, misses input hold at the plan's skew.
    design = json.loads((bridge / "buffered_routed.json").read_text())
    module = next(iter(design["modules"].values()))
    changed = 0
    for cell in module["cells"].values():
        if cell["type"] in ("IOLOGIC", "SIOLOGIC") and int(cell["parameters"].get("DELAY.DEL_VALUE", "0"), 2):
            cell["parameters"]["DELAY.DEL_VALUE"] = "0" * 32
            changed += 1
    assert changed == 34
    bad = tmp_path / "untapped.json"
    bad.write_text(json.dumps(design))
    code, text, paths = bridge_budget(bridge, "buffered", tmp_path, design=bad)
    assert code == 1, text
    assert paths["input hold"]["slack"] < 0
    assert paths["input hold"]["insertion_allowed"] < plan_skew()


def test_one_skew_figure_for_hold_and_budget(bridge, tmp_path):
    # Both scripts take the figure from the plan, so a plan with another
    # figure moves both.
    other = plan_skew() + 0.2
    plan = plan_with(tmp_path, other)
    code, text, paths = bridge_budget(bridge, "buffered", tmp_path, plan=plan)
    assert json.loads((tmp_path / "buffered.json").read_text())["assumed"]["global_skew"] == pytest.approx(other)
    hold = paths["input hold"]
    assert hold["slack"] == pytest.approx(hold["insertion_allowed"] - other, abs=1e-6)
    code, text = run(HOLD, bridge / "buffered_routed.json", bridge / "buffered.sdf", "--lpf", PINS,
                     "--clock-plan", plan, "--json", tmp_path / "h.json")
    assert code != 2, text
    assert json.loads((tmp_path / "h.json").read_text())["branch_skew"] == pytest.approx(other)


def test_delay_line_output_is_no_clock_launch(bridge):
    # nextpnr writes a CLK to INDD arc for the input logic, which must not
    # become a path into the input register.
    sys.path.insert(0, str(ROOT / "scripts"))
    import sta_hold
    graph = sta_hold.load(str(bridge / "buffered_routed.json"), str(bridge / "buffered.sdf"), str(PINS), (),
                          str(TRELLIS_CELLS.parent.parent))
    assert "(IOPATH CLK INDD" in (bridge / "buffered.sdf").read_text()
    assert not any(graph.node_key[node][1] == "INDD" for node in graph.launch)
    registers = [node for node, cell, pin, *_ in graph.endpoints if cell.endswith("$IOL") and pin == "DI"]
    assert len(registers) >= 34 and not any(graph.arrival[node] for node in registers)


def test_bridge_feedback_ahead_of_buffer_fails(bridge, tmp_path):
    route = feedback_route(bridge / "direct_routed.json")
    assert route[-1].endswith("/JCLKOP_PLL") and not any("/G_" in wire for wire in route), route
    code, text, paths = bridge_budget(bridge, "direct", tmp_path)
    assert code == 1, text
    assert "ahead of the clock buffer" in text
    # the input delay line buys about 1.2 ns of the 3 ns of uncancelled insertion
    assert paths["input hold"]["slack"] < -1


# SDRAM PINS WITH A FABRIC REGISTER
# The SDRAM pin registers of the RTL behind the board PLL, on the project's own
# pins, so the write-enable register sits in the fabric as in the top level.
# The register is held two rows above its pad, because an unconstrained placer
# can put it anywhere on the die.

PADS_SOURCES = [RTL / "lib" / "ecp5_cells.sv", RTL / "lib" / "ecp5_pll.sv", RTL / "sdram_phy.sv",
                ROOT / "tests" / "cases" / "sta_sdram_pads.sv"]
WE_REGISTER_BEL = "X18/Y93/SLICEA.FF0"
TRELLIS_CELLS = Path("/usr/local/share/trellis/database/ECP5/timing/speed_7/cells.json")


@pytest.fixture(scope="session")
def sdram_pads():
    return build_designs("pads-", PADS_SOURCES + [PINS], "sta_sdram_pads", "WE_THROUGH_LOGIC",
                         {"direct": 0, "gated": 1}, f"--lpf {PINS} --placer static",
                         f'setattr -set BEL "{WE_REGISTER_BEL}" t:TRELLIS_FF n:*.fabric.* %i')


def sdram_budget_of(folder, name, tmp_path):
    code, text = run(BUDGET, folder / f"{name}_routed.json", folder / f"{name}.sdf", "--lpf", PINS,
                     "--interface", "sdram", "--ports", "--json", tmp_path / "b.json")
    result = json.loads((tmp_path / "b.json").read_text()) if code != 2 else None
    return code, text, result


def test_fabric_register_budget(sdram_pads, tmp_path):
    code, text, result = sdram_budget_of(sdram_pads, "direct", tmp_path)
    assert code == 0, text

    # flip-flop, routed net and output buffer, read here from the SDF and the Trellis timing
    sdf = (sdram_pads / "direct.sdf").read_text()
    register = r"phy.g_cmd\[19\].fabric.cmd_reg"
    route = re.search(re.escape(register + r"/Q sdram_we_n\$tr_io/I") + r" \((\d+):\d+:(\d+)\)", sdf)
    cell = sdf.split(f"(INSTANCE {register})", 1)
    assert route and len(cell) == 2, "the fabric register or its route is missing from the SDF"
    clock_to_q = re.search(r"\(IOPATH CLK Q \((\d+):\d+:(\d+)\)", cell[1])
    arc = next(e for e in json.loads(TRELLIS_CELLS.read_text())["PIO:IOTYPE=LVCMOS33"]
               if (e.get("from_pin"), e.get("to_pin")) == ("PADDO", "PAD"))
    buffer = (min(arc["rising"][0], arc["falling"][0]) / 1000, max(arc["rising"][2], arc["falling"][2]) / 1000)
    expected = (int(clock_to_q.group(1)) / 1000 + int(route.group(1)) / 1000 / UPLIFT + buffer[0],
                int(clock_to_q.group(2)) / 1000 + int(route.group(2)) / 1000 + buffer[1])
    [fabric] = result["fabric_registers"]
    assert fabric["port"] == "sdram_we_n" and fabric["register"] == "phy.g_cmd[19].fabric.cmd_reg"
    assert fabric["register_to_pad"] == pytest.approx(expected)

    # port table: only the write enable leaves the fabric
    rows = {}
    for line in text.splitlines():
        match = re.match(r"  (sdram_\S+)\s+out\s+([\d.]+)\s+([\d.]+)\s+clock ([\d.]+)/([\d.]+)(  fabric register)?$",
                         line)
        if match:
            rows[match.group(1)] = [float(v) for v in match.group(2, 3, 4, 5)] + [bool(match.group(6))]
    assert [port for port, row in rows.items() if row[4]] == ["sdram_we_n"]
    assert rows["sdram_we_n"][:2] == pytest.approx(expected, abs=1e-3)

    # the commands' setup differs from the address's by the latest pad arrival and 0.2 ns more trace
    slacks = {entry["path"]: entry["corners"] for entry in result["paths"]}

    def latest(ports, corner):
        return max(rows[p][2 + corner] + rows[p][corner] for p in ports)
    commands = ["sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n"]
    address = ["sdram_cke", "sdram_ba[0]", "sdram_ba[1]"] + [f"sdram_a[{b}]" for b in range(13)] + \
        [f"sdram_dqm[{b}]" for b in range(4)]
    for corner in (0, 1):
        assert slacks["commands setup"][corner] == pytest.approx(
            slacks["address, bank, cke, dqm setup"][corner] - 0.2 - latest(commands, corner)
            + latest(address, corner), abs=2e-3)


def test_logic_before_pad_cannot_run(sdram_pads, tmp_path):
    code, text, _ = sdram_budget_of(sdram_pads, "gated", tmp_path)
    assert code == 2, text
    assert "sdram_we_n has no output register in its I/O cell, and its pad is driven by TRELLIS_COMB" in text
