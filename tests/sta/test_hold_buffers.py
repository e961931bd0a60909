import json
import os
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import hold_buffers  # noqa: E402

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "hold_buffers.py")


def netlist():
    """One flip-flop into two RAM data pins and a LUT, one LUT into a third RAM data pin."""
    ff = {"type": "TRELLIS_FF", "parameters": {}, "attributes": {},
          "port_directions": {"CLK": "input", "DI": "input", "Q": "output"},
          "connections": {"CLK": [2], "DI": [3], "Q": [10]}}
    lut = {"type": "LUT4", "parameters": {"INIT": "0101010101010101"}, "attributes": {},
           "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
           "connections": {"A": [10], "B": ["0"], "C": ["0"], "D": ["0"], "Z": [11]}}
    ram = {"type": "DP16KD", "parameters": {}, "attributes": {},
           "port_directions": {"DIA0": "input", "DIA1": "input", "DIB0": "input", "ADA0": "input"},
           "connections": {"DIA0": [10], "DIA1": [11], "DIB0": [10], "ADA0": [10]}}
    nets = {name: {"hide_name": 0, "bits": [bit], "attributes": {}}
            for name, bit in (("clk", 2), ("d", 3), ("q", 10), ("z", 11))}
    return {"modules": {"alphard_top": {"cells": {"ff": ff, "lut": lut, "ram": ram}, "netnames": nets,
                                        "ports": {}, "attributes": {}}}}


def test_unbuffered_netlist_is_flagged():
    found = hold_buffers.direct_ram_inputs(netlist()["modules"]["alphard_top"])
    assert sorted(port for _, port, _ in found) == ["DIA0", "DIB0"]


def test_one_buffer_per_flip_flop_output(tmp_path):
    source, out = tmp_path / "in.json", tmp_path / "out.json"
    source.write_text(json.dumps(netlist()))
    run = subprocess.run([sys.executable, SCRIPT, str(source), str(out)], capture_output=True, text=True)
    assert run.returncode == 0, run.stderr
    assert "1 buffers in front of 2 block RAM data pins" in run.stdout
    module = json.loads(out.read_text())["modules"]["alphard_top"]
    assert hold_buffers.direct_ram_inputs(module) == []
    cells = module["cells"]
    buffer = cells["ff_hold_buffer"]
    assert buffer["type"] == "LUT4" and buffer["connections"]["A"] == [10]
    new = buffer["connections"]["Z"][0]
    ram = cells["ram"]["connections"]
    assert ram["DIA0"] == [new] and ram["DIB0"] == [new]
    assert ram["DIA1"] == [11] and ram["ADA0"] == [10]     # logic and address pins untouched
    assert cells["lut"]["connections"]["A"] == [10]


def test_missing_top_fails(tmp_path):
    source = tmp_path / "in.json"
    source.write_text(json.dumps({"modules": {}}))
    run = subprocess.run([sys.executable, SCRIPT, str(source), str(tmp_path / "out.json")],
                         capture_output=True, text=True)
    assert run.returncode != 0 and "no module" in run.stderr
