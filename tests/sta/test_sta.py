import hashlib
import json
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


@pytest.fixture(scope="session")
def routed():
    digest = hashlib.sha256(tool_versions().encode())
    for source in SOURCES:
        digest.update(source.read_bytes())
    folder = BUILD / digest.hexdigest()[:16]
    folder.mkdir(parents=True, exist_ok=True)
    designs = {"safe": 0, "raw": 1}
    jobs = {}
    for name, raw in designs.items():
        if (folder / f"{name}.done").exists():
            continue
        files = " ".join(str(s) for s in SOURCES)
        script = (f"set -e; cd {folder}; "
                  f"TMPDIR=/tmp yosys -q -l {name}_yosys.log -p 'read_slang {files} --top two_clock "
                  f"-G RAW_CROSSING={raw}; synth_ecp5 -nowidelut -top two_clock -json {name}.json'; "
                  f"nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json {name}.json "
                  f"--freq 100 --placer static --seed 1 --timing-allow-fail --sdf {name}.sdf "
                  f"--write {name}_routed.json -l {name}_pnr.log > /dev/null 2>&1; touch {name}.done")
        jobs[name] = subprocess.Popen(["bash", "-c", script])
    for name, job in jobs.items():
        if job.wait(timeout=600) != 0:
            pytest.fail(f"building the {name} design failed, see {folder}")
    return folder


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
    assert result["worst"][0]["slack"] < -2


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


def clock_tree_case(tmp_path, extra=0, drop_leaf=False):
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
    wires = [("clk$tr_io/O", "dcc/CLKI", 250), ("first/Q", "second/M", 300), ("first/Q", "third/M", 300)]
    return write_case(tmp_path, "tree", cells, nets, ports, wires)


def hold_paths(tmp_path, design, sdf, *extra):
    code, text = run(HOLD, design, sdf, "--clock-spread", "0.6", "--json", tmp_path / "h.json", *extra)
    result = json.loads((tmp_path / "h.json").read_text()) if code != 2 else None
    paths = {entry["endpoint"]: entry for entry in result["worst"]} if result else {}
    return code, text, result, paths


def test_fixture_clock_arrival_from_routed_tree(tmp_path):
    design, sdf = clock_tree_case(tmp_path)
    code, text, result, paths = hold_paths(tmp_path, design, sdf)
    assert code == 0, text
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
    code, text = run(HOLD, design, sdf, "--json", tmp_path / "h.json")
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
