import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "pinplan.py"
sys.path.insert(0, str(SCRIPT.parent))

import pinplan  # noqa: E402


@pytest.fixture(scope="module")
def pins():
    return pinplan.load_pins(pinplan.DATABASE)


@pytest.fixture(scope="module")
def committed_lpf():
    return pinplan.LPF_PATH.read_text()


def site_of(lpf, port):
    return re.search(rf'LOCATE COMP "{re.escape(port)}" SITE "(\w+)";', lpf).group(1)


def move(lpf, port, site):
    return re.sub(rf'(LOCATE COMP "{re.escape(port)}" SITE )"\w+";', rf'\1"{site}";', lpf)


def swap(lpf, first, second):
    first_site, second_site = site_of(lpf, first), site_of(lpf, second)
    return move(move(lpf, first, second_site), second, first_site)


def run_check(tmp_path, lpf=None, doc=None, capsys=None):
    arguments = ["--check"]
    if lpf is not None:
        (tmp_path / "alphard.lpf").write_text(lpf)
        arguments += ["--lpf", str(tmp_path / "alphard.lpf")]
    if doc is not None:
        (tmp_path / "pins.rst").write_text(doc)
        arguments += ["--doc", str(tmp_path / "pins.rst")]
    code = pinplan.main(arguments)
    return code, capsys.readouterr().err if capsys else ""


# PACKAGE DATA

def test_bonded_pins_per_bank(pins):
    banks = Counter(pin.bank for pin in pins.values())
    assert dict(banks) == {0: 32, 1: 40, 2: 32, 3: 48, 4: 14, 6: 48, 7: 32, 8: 13}
    bottom = Counter(pin.bank for pin in pins.values() if pin.side == "bottom")
    assert dict(bottom) == {4: 14, 8: 13}


def test_bottom_edge_arithmetic(pins):
    reserved = [pin for pin in pins.values() if pinplan.config_reserved(pin)]
    usable_bottom = [pin for pin in pins.values() if pin.side == "bottom" and pin not in reserved]
    assert len(reserved) == 8
    assert len(usable_bottom) == 19
    assert 57 - len(usable_bottom) == 38


def test_clock_pin_banks(pins):
    bank_of = {pin.function: pin.bank for pin in pins.values() if pin.function}
    assert bank_of["URC_GPLL0T_IN"] == 2
    assert bank_of["URC_GPLL1T_IN"] == 1
    assert bank_of["ULC_GPLL1T_IN"] == 0
    assert bank_of["ULC_GPLL0T_IN"] == 7
    assert bank_of["LRC_GPLL0T_IN"] == 3
    assert bank_of["LLC_GPLL0T_IN"] == 6
    primary = Counter(pin.bank for pin in pins.values() if pin.function.startswith("PCLKT"))
    assert primary[6] == 2 and primary[7] == 2


# GENERATED PLAN

def test_generated_plan_obeys_rules(pins):
    plan, io_types, frequencies = pinplan.place(pins)
    assert len(plan) == 157
    assert pinplan.check_plan(plan, io_types, frequencies, pins) == []


def test_committed_files_are_current():
    result = subprocess.run([sys.executable, str(SCRIPT), "--check"], capture_output=True, text=True)
    assert result.returncode == 0, result.stderr


def test_lpf_carries_only_the_input_clock_frequencies(committed_lpf):
    frequencies = re.findall(r'FREQUENCY PORT "(\w+)" ([0-9.]+) MHZ;', committed_lpf)
    assert dict(frequencies) == {"clk_osc": "25", "usb_clk": "100", "sensor0_pclk": "25.2",
                                 "sensor1_pclk": "25.2", "sensor2_pclk": "25.2"}


# BROKEN PLANS

BROKEN = {
    "duplicate pin": (lambda lpf: move(lpf, "sensor0_data[1]", site_of(lpf, "sensor0_data[0]")),
                      "used twice"),
    "wrong bank": (lambda lpf: move(lpf, "sensor0_data[0]", "L24"), "sensor0 belongs in bank 6 or 7"),
    "mixed voltage": (lambda lpf: lpf.replace('"sensor1_fv" IO_TYPE=LVCMOS18', '"sensor1_fv" IO_TYPE=LVCMOS33'),
                      "bank 6 mixes VCCIO"),
    "configuration pin": (lambda lpf: move(lpf, "sdram_cke", "AE2"), "kept for configuration"),
    "input in bank 8": (lambda lpf: swap(lpf, "sdram_cke", "sdram_dq[0]"), "only outputs may use bank 8"),
    "missing pin": (lambda lpf: re.sub(r'LOCATE COMP "usb_oe_n".*\n', "", lpf), "usb_oe_n: no pin"),
    "missing io type": (lambda lpf: re.sub(r'IOBUF PORT "led\[2\]".*\n', "", lpf), "led[2]: no IO_TYPE"),
    "sensor clock on general pin": (lambda lpf: move(lpf, "sensor2_pclk", "R1"), "not a PCLKT input"),
    "bottom pin left empty": (lambda lpf: move(lpf, "sdram_clk", "L24"), "usable but carries no SDRAM"),
    "bus out of order": (lambda lpf: swap(lpf, "sdram_a[0]", "sdram_a[5]"), "sdram_a: bits are not in order"),
    "extra frequency": (lambda lpf: lpf + 'FREQUENCY PORT "sdram_clk" 125 MHZ;\n', "sdram_clk: FREQUENCY"),
    "unknown port": (lambda lpf: lpf + 'LOCATE COMP "sensor3_pclk" SITE "R1";\n', "not a port of alphard_top"),
    "port located twice": (lambda lpf: lpf + 'LOCATE COMP "reset_n" SITE "D6";\n', "reset_n: located twice"),
}


@pytest.mark.parametrize("case", sorted(BROKEN))
def test_check_fails_on_broken_plan(case, committed_lpf, tmp_path, capsys):
    mutate, message = BROKEN[case]
    broken = mutate(committed_lpf)
    assert broken != committed_lpf
    code, errors = run_check(tmp_path, lpf=broken, capsys=capsys)
    assert code == 1
    assert message in errors


def test_check_fails_on_stale_table(tmp_path, capsys):
    doc = pinplan.DOC_PATH.read_text().replace("``sdram_a[0]``    AA22", "``sdram_a[0]``    AA23", 1)
    assert doc != pinplan.DOC_PATH.read_text()
    code, errors = run_check(tmp_path, doc=doc, capsys=capsys)
    assert code == 1
    assert "tables differ" in errors


def test_command_exits_nonzero_on_broken_plan(committed_lpf, tmp_path):
    broken = tmp_path / "alphard.lpf"
    broken.write_text(move(committed_lpf, "usb_data[3]", site_of(committed_lpf, "usb_data[4]")))
    result = subprocess.run([sys.executable, str(SCRIPT), "--check", "--lpf", str(broken)],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "used twice" in result.stderr


def test_missing_database_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), "--check", "--database",
                             str(tmp_path / "iodb.json")], capture_output=True, text=True)
    assert result.returncode == 1
    assert "not found" in result.stderr


# NEXTPNR

def test_nextpnr_places_every_port():
    build = ROOT / "build" / "pins"
    result = subprocess.run([sys.executable, str(SCRIPT), "--check", "--place", str(build)],
                            capture_output=True, text=True, timeout=600)
    assert result.returncode == 0, result.stderr
    assert "157 ports placed" in result.stdout
