"""The model-based choice of hold_eco.py (HOLD_ECO=1 without a guide), outside the flow."""
import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "sta"))
import hold_eco  # noqa: E402
import sta_hold  # noqa: E402
from test_hold_eco import BAND, SKEW, link  # noqa: E402


def test_budget_follows_plan_skew():
    skew = sta_hold.branch_skew()
    band = sta_hold.guard_band()
    budget = hold_eco.route_budget(skew, band)
    assert budget == pytest.approx((skew + band + hold_eco.MARGIN - hold_eco.OFFSET
                                    + hold_eco.CLOCK_ALLOWANCE) * 1100)
    # a route at the budget keeps exactly the needed slack, one below it does not
    assert hold_eco.estimate(budget) == pytest.approx(hold_eco.needed_slack(skew, band))
    assert not hold_eco.is_short(link(route=budget), skew, band)
    assert hold_eco.is_short(link(route=budget - 1), skew, band)


def test_neighbour_link_with_skew_is_short():
    # 327 ps between two neighbouring tiles leaves 0.375 ns in the model (run on
    # a 64-stage chain), short of 0.5 ns
    assert hold_eco.is_short(link(route=327), SKEW, BAND)


def test_link_inside_one_tile_is_not_charged():
    assert not hold_eco.is_short(link(route=100, sink_tile=(10, 20)), SKEW, BAND)


def test_link_between_clocks_is_left_alone():
    assert not hold_eco.is_short(link(route=100, sink_clock="clk_other"), SKEW, BAND)
    assert not hold_eco.is_short(link(route=100, source_clock=None, sink_clock=None), SKEW, BAND)


def test_link_beyond_search_keeps_slack():
    assert not hold_eco.is_short(link(route=None), SKEW, BAND)
    assert not hold_eco.is_short(link(route=900), SKEW, BAND)


def test_smaller_skew_selects_fewer():
    links = [link(route=route) for route in range(250, 700, 10)]
    at_plan = hold_eco.select(links, SKEW, BAND)
    at_low = hold_eco.select(links, 0.3, BAND)
    assert 0 < len(at_low) < len(at_plan) < len(links)
    assert all(hold_eco.estimate(entry["route"]) < SKEW + hold_eco.MARGIN for entry in at_plan)


def test_sink_pins_and_clocks():
    assert hold_eco.SINK_PINS["TRELLIS_FF"].match("M")
    assert not hold_eco.SINK_PINS["TRELLIS_FF"].match("CE")
    assert not hold_eco.SINK_PINS["TRELLIS_FF"].match("LSR")
    assert hold_eco.SINK_PINS["DP16KD"].match("ADB13")
    assert not hold_eco.SINK_PINS["DP16KD"].match("CLKA")
    assert hold_eco.clock_pin("DP16KD", "ADA0") == "CLKA"
    assert hold_eco.clock_pin("DP16KD", "WEB") == "CLKB"
    assert hold_eco.clock_pin("DP16KD", "CSA2") == "CLKA"
    assert hold_eco.clock_pin("TRELLIS_RAMW", "A0") == "WCK"
