import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BAND = ROOT / "scripts" / "hold_band.py"


def run(*arguments):
    result = subprocess.run([sys.executable, str(BAND), *map(str, arguments)], capture_output=True, text=True,
                            timeout=60)
    return result.returncode, result.stdout + result.stderr


def flip_flop(data, q, data_pin="DI"):
    return {"type": "TRELLIS_FF", "parameters": {}, "attributes": {},
            "port_directions": {"CLK": "input", data_pin: "input", "Q": "output"},
            "connections": {"CLK": [2], data_pin: [data], "Q": [q]}}


def synthesized(path):
    """A three-bit shift chain and a register driving another's data and enable."""
    cells = {"delay_TRELLIS_FF_Q": flip_flop(3, 10), "delay_TRELLIS_FF_Q_1": flip_flop(10, 11),
             "delay_TRELLIS_FF_Q_2": flip_flop(11, 12), "source_TRELLIS_FF_Q": flip_flop(3, 20),
             "target_TRELLIS_FF_Q": flip_flop(20, 21)}
    cells["target_TRELLIS_FF_Q"]["connections"]["CE"] = [20]
    cells["target_TRELLIS_FF_Q"]["port_directions"]["CE"] = "input"
    path.write_text(json.dumps({"modules": {"alphard_top": {"cells": cells, "netnames": {}}}}))
    return path


def link(source, endpoint, slack):
    return {"source": source, "source_type": "TRELLIS_FF", "endpoint": endpoint + "/M",
            "endpoint_type": "TRELLIS_FF", "driver": source + "/Q", "driver_type": "TRELLIS_FF", "direct": True,
            "slack": slack, "skew": 0.3, "setup_slack": 12.0}


def seeds(tmp_path):
    first = [link("delay_TRELLIS_FF_Q", "delay_TRELLIS_FF_Q_1", 0.03),
             link("source_TRELLIS_FF_Q", "target_TRELLIS_FF_Q", 0.08)]
    second = [link("delay_TRELLIS_FF_Q_1", "delay_TRELLIS_FF_Q_2", 0.04)]
    paths = []
    for number, links in enumerate((first, second), 1):
        path = tmp_path / f"seed{number}.json"
        path.write_text(json.dumps({"branch_skew": 0.3, "links": links}))
        paths.append(path)
    return paths


def rows(text):
    table = {}
    for line in text.splitlines():
        fields = line.split()
        if fields and fields[0].replace(".", "").isdigit() and len(fields) > 8:
            table[fields[0]] = fields
    return table


def test_union_and_register_pairs_per_band(tmp_path):
    code, text = run(synthesized(tmp_path / "synth.json"), *seeds(tmp_path), "--bands", "0.05", "0.1")
    assert code == 0, text
    table = rows(text)
    # band, model, short per seed, union, LUT, two or more seeds, pairs, LUT, by type, setup
    assert table["0.050"][:11] == ["0.050", "0.350", "1", "1", "2", "2", "0", "1", "2", "3", "12.000"]
    # source drives the target's data and enable through one net, so one LUT
    assert table["0.100"][:11] == ["0.100", "0.400", "2", "1", "3", "3", "0", "2", "3", "3", "12.000"]
    assert "largest band whose register pairs fit 1000 TRELLIS_COMB: 0.100 ns" in text


def test_budget_below_the_class_fits_no_band(tmp_path):
    code, text = run(synthesized(tmp_path / "synth.json"), *seeds(tmp_path), "--budget", "1")
    assert code == 0, text
    assert "fit 1 TRELLIS_COMB: none of those sized" in text


def test_pairs_file_names_its_generator(tmp_path):
    pairs = tmp_path / "pairs.txt"
    code, text = run(synthesized(tmp_path / "synth.json"), *seeds(tmp_path), "--pairs", pairs, "--band", "0.05")
    assert code == 0, text
    lines = pairs.read_text().splitlines()
    assert lines[0].startswith("# scripts/hold_band.py, band 0.050 ns")
    assert lines[1:] == ["delay delay"]


def test_report_without_links_cannot_run(tmp_path):
    old = tmp_path / "old.json"
    old.write_text(json.dumps({"branch_skew": 0.3, "worst": []}))
    code, text = run(synthesized(tmp_path / "synth.json"), old)
    assert code == 2 and "no list of links" in text, text


def test_seeds_at_different_skews_cannot_run(tmp_path):
    first, second = seeds(tmp_path)
    second.write_text(json.dumps({"branch_skew": 0.2, "links": []}))
    code, text = run(synthesized(tmp_path / "synth.json"), first, second)
    assert code == 2 and "different branch skews" in text, text
