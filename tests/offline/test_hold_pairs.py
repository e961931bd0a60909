"""The register-pair mode of hold_buffers.py (HOLD_PAIRS), outside the flow."""
import json
import os
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "hold_buffers.py")


def register_netlist():
    """A register bit driving another register's data and enable pins, a LUT, and a third register."""
    def flip_flop(data, q):
        return {"type": "TRELLIS_FF", "parameters": {}, "attributes": {},
                "port_directions": {"CLK": "input", "DI": "input", "CE": "input", "Q": "output"},
                "connections": {"CLK": [2], "DI": [data], "CE": ["1"], "Q": [q]}}
    cells = {"plan.control_TRELLIS_FF_Q_4": flip_flop(3, 10), "expand_TRELLIS_FF_Q": flip_flop(10, 11),
             "other_TRELLIS_FF_Q": flip_flop(10, 12)}
    cells["expand_TRELLIS_FF_Q"]["connections"]["CE"] = [10]
    cells["lut"] = {"type": "LUT4", "parameters": {"INIT": "0101010101010101"}, "attributes": {},
                    "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
                    "connections": {"A": [10], "B": ["0"], "C": ["0"], "D": ["0"], "Z": [13]}}
    nets = {name: {"hide_name": 0, "bits": [bit], "attributes": {}}
            for name, bit in (("clk", 2), ("d", 3), ("q", 10), ("e", 11), ("o", 12), ("z", 13))}
    return {"modules": {"alphard_top": {"cells": cells, "netnames": nets, "ports": {}, "attributes": {}}}}


def test_register_pairs_get_one_buffer_per_output(tmp_path):
    source, out, pairs = tmp_path / "in.json", tmp_path / "out.json", tmp_path / "pairs.txt"
    source.write_text(json.dumps(register_netlist()))
    pairs.write_text("# scripts/hold_band.py\nplan.control expand\nmissing.register expand\n")
    run = subprocess.run([sys.executable, SCRIPT, str(source), str(out), "--pairs", str(pairs)],
                         capture_output=True, text=True)
    assert run.returncode == 0, run.stderr
    assert "1 buffers in front of 0 block RAM data pins and 2 pins of 2 register pairs, 1 of which match no link" \
        in run.stdout
    cells = json.loads(out.read_text())["modules"]["alphard_top"]["cells"]
    new = cells["plan.control_TRELLIS_FF_Q_4_hold_buffer"]["connections"]["Z"]
    assert cells["expand_TRELLIS_FF_Q"]["connections"]["DI"] == new
    assert cells["expand_TRELLIS_FF_Q"]["connections"]["CE"] == new
    assert cells["other_TRELLIS_FF_Q"]["connections"]["DI"] == [10]    # a register not in the list
    assert cells["lut"]["connections"]["A"] == [10]


def test_malformed_pairs_file_fails(tmp_path):
    source, pairs = tmp_path / "in.json", tmp_path / "pairs.txt"
    source.write_text(json.dumps(register_netlist()))
    pairs.write_text("plan.control\n")
    run = subprocess.run([sys.executable, SCRIPT, str(source), str(tmp_path / "out.json"), "--pairs", str(pairs)],
                         capture_output=True, text=True)
    assert run.returncode != 0 and "pairs.txt:1" in run.stderr
    assert not (tmp_path / "out.json").exists()
