"""The seed summary of scripts/pnr_summary.py on small, made-up seed folders."""
import json
import os
import subprocess
import sys

import pytest

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "pnr_summary.py")
CLOCKS = {"$glbnet$clk_core": 75.0, "$glbnet$clk_sdram": 125.0, "clk_usb_global": 100.0}


def seed(root, name, status, core=None, report=True, log=True):
    folder = os.path.join(root, name)
    os.makedirs(folder)
    if status is not None:
        with open(os.path.join(folder, "status"), "w") as handle:
            handle.write(f"{status}\n")
    if log:
        with open(os.path.join(folder, "nextpnr.log"), "w") as handle:
            handle.write("Info: Routing..\n")
    if report:
        fmax = {clock: {"achieved": target + 5.0, "constraint": target} for clock, target in CLOCKS.items()}
        if core is not None:
            fmax["$glbnet$clk_core"]["achieved"] = core
        with open(os.path.join(folder, "report.json"), "w") as handle:
            json.dump({"fmax": fmax, "utilization": {}, "critical_paths": []}, handle)


def closing_pair(root):
    seed(root, "seed3", 0)
    seed(root, "seed4", 0)


def summarize(root, committed=3):
    out = os.path.join(root, "latest.md")
    run = subprocess.run([sys.executable, SCRIPT, root, out], capture_output=True, text=True,
                         env=dict(os.environ, SEED=str(committed)))
    closing = open(os.path.join(root, "closing.txt")).read().split() if os.path.exists(
        os.path.join(root, "closing.txt")) else None
    return run.returncode, run.stdout, closing


def test_timed_out_seed_is_reported_and_not_closing(tmp_path):
    root = str(tmp_path)
    seed(root, "seed1", 124, report=False)
    seed(root, "seed2", 1, core=67.95)
    closing_pair(root)
    code, text, closing = summarize(root)
    assert code == 0
    assert closing == ["seed3", "seed4"]
    assert "did not converge" in text
    assert "Seeds meeting every clock: seed3, seed4." in text


def test_timed_out_committed_seed_fails(tmp_path):
    root = str(tmp_path)
    seed(root, "seed1", 0)
    seed(root, "seed3", 124, report=False)
    seed(root, "seed4", 0)
    code, text, closing = summarize(root)
    assert code == 1
    assert closing == []
    assert "does NOT meet" in text


@pytest.mark.parametrize("status, log, message", [
    (139, True, "no report.json (nextpnr exit status 139)"),  # crashed
    (124, False, "no report.json (nextpnr exit status 124)"),  # time-out without a log
    (None, True, "did not finish"),                             # no status file
])
def test_other_seed_without_report_fails(tmp_path, status, log, message):
    root = str(tmp_path)
    seed(root, "seed1", status, report=False, log=log)
    closing_pair(root)
    code, text, _ = summarize(root)
    assert code == 1
    assert message in text


def test_committed_seed_alone_fails(tmp_path):
    root = str(tmp_path)
    seed(root, "seed1", 1, core=70.0)
    seed(root, "seed3", 0)
    code, text, closing = summarize(root)
    assert code == 1
    assert closing == []
    assert "0 other seed(s)" in text
