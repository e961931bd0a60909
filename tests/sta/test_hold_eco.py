import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import hold_eco  # noqa: E402
import sta_hold  # noqa: E402

SKEW = 0.5
BAND = 0.0


def link(route=300.0, source_tile=(10, 20), sink_tile=(11, 20), source_clock="clk", sink_clock="clk",
         sink_type="TRELLIS_FF", sink_pin="M", sink_bel="X11/Y20/SLICEB.FF1"):
    return {"source_tile": source_tile, "sink_tile": sink_tile, "source_clock": source_clock,
            "sink_clock": sink_clock, "route": route, "sink_type": sink_type, "sink_pin": sink_pin,
            "sink_bel": sink_bel}


def test_buffer_takes_paired_lut_first():
    free = {"X11/Y20/SLICEB.K1": (11, 20), "X11/Y20/SLICEA.K0": (11, 20)}
    assert hold_eco.sink_slot(link(), hold_eco.free_index(free)) == ("X11/Y20/SLICEB.K1", True)


def test_buffer_falls_back_to_nearest_free_lut():
    free = {"X13/Y20/SLICEA.K0": (13, 20), "X12/Y21/SLICED.K1": (12, 21), "X11/Y20/SLICEC.K0": (11, 20)}
    assert hold_eco.sink_slot(link(), hold_eco.free_index(free)) == ("X11/Y20/SLICEC.K0", False)
    del free["X11/Y20/SLICEC.K0"]
    assert hold_eco.sink_slot(link(), hold_eco.free_index(free)) == ("X12/Y21/SLICED.K1", False)
    del free["X12/Y21/SLICED.K1"]
    assert hold_eco.sink_slot(link(), hold_eco.free_index(free)) == ("X13/Y20/SLICEA.K0", False)
    far = hold_eco.free_index({"X14/Y20/SLICEA.K0": (14, 20)})
    assert hold_eco.sink_slot(link(), far, reach=2) == (None, False)
    assert hold_eco.sink_slot(link(), far, reach=3) == ("X14/Y20/SLICEA.K0", False)


def test_ram_sink_is_routed_from_nearest_lut():
    ram = link(sink_type="DP16KD", sink_pin="ADA3", sink_bel="X30/Y20/EBR", sink_tile=(30, 20))
    free = {"X30/Y21/SLICEA.K0": (30, 21), "X31/Y23/SLICEA.K0": (31, 23)}
    assert hold_eco.sink_slot(ram, hold_eco.free_index(free)) == ("X30/Y21/SLICEA.K0", False)


# GUIDED MODE

def guide_report(*slacks):
    return {"links": [{"source": f"a{index}", "endpoint": f"b{index}/M", "slack": slack}
                      for index, slack in enumerate(slacks)]}


def test_guide_takes_links_below_limit_worst_first():
    chosen = hold_eco.guide_links(guide_report(0.2, -0.1, 0.029, 0.03, -0.19), limit=0.03)
    assert [link["slack"] for link in chosen] == [-0.19, -0.1, 0.029]


def test_guide_without_links_cannot_run():
    with pytest.raises(ValueError):
        hold_eco.guide_links({"result": "FAIL"})


def test_worst_links_take_a_routed_buffer():
    # a buffer into DI gains DI_GAIN; a link that would keep less than the
    # margin with it takes a routed buffer
    assert hold_eco.into_di(-0.1)
    assert hold_eco.into_di(hold_eco.GUIDE_MARGIN - hold_eco.DI_GAIN)
    assert not hold_eco.into_di(hold_eco.GUIDE_MARGIN - hold_eco.DI_GAIN - 0.001)
    assert not hold_eco.into_di(-0.19)


def test_routed_buffer_skips_the_paired_lut():
    free = {(11, 20): ["X11/Y20/SLICEB.K1", "X11/Y20/SLICEC.K0"]}
    entry = link(sink_bel="X11/Y20/SLICEB.FF1")
    assert hold_eco.sink_slot(entry, free) == ("X11/Y20/SLICEB.K1", True)
    entry["into_di"] = False
    assert hold_eco.sink_slot(entry, free) == ("X11/Y20/SLICEB.K1", False)
    candidates = list(hold_eco.slot_candidates(dict(entry, into_di=True), free))
    assert candidates[0] == ("X11/Y20/SLICEB.K1", True)
    assert ("X11/Y20/SLICEC.K0", False) in candidates


def test_buffer_only_beside_logic_and_outside_ram_slices():
    assert hold_eco.legal_slot("X5/Y7/SLICEA.K0", None, False)
    assert hold_eco.legal_slot("X5/Y7/SLICEA.K0", "LOGIC", False)
    assert not hold_eco.legal_slot("X5/Y7/SLICEA.K0", "CCU2", False)
    assert not hold_eco.legal_slot("X5/Y7/SLICEB.K1", "DPRAM", False)
    # a tile with a LUT RAM write port keeps slices A to C in RAM mode
    for letter in "ABC":
        assert not hold_eco.legal_slot(f"X5/Y7/SLICE{letter}.K1", None, True)
    assert hold_eco.legal_slot("X5/Y7/SLICED.K1", None, True)


def test_guides_of_one_seed_join_at_least_slack():
    first = guide_report(-0.1, 0.2)
    second = {"links": [{"source": "a0", "endpoint": "b0/M", "slack": -0.05},
                        {"source": "a9", "endpoint": "b9/M", "slack": -0.02},
                        {"source": "a8", "endpoint": "b8/M", "slack": -0.3, "driver": "b8.M$hold_eco/F"}]}
    chosen = hold_eco.guide_links([first, second])
    assert [(link["endpoint"], link["slack"]) for link in chosen] == [("b0/M", -0.1), ("b9/M", -0.02)]
