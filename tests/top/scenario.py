"""Plan and result check of one top-level testbench case."""
import argparse
import json
import math
import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from alphard.case import load_case, case_registers, VIEW_NAMES  # noqa: E402

CORE_PS = 1e6 / 75.0
PCLK_CLOCKS = 75.0 / 25.2
MAGIC = 0xA1F5_0000
ROW_WORDS = 488
TRAILER_WORDS = 8
ID_VALUE = 0x414C5048

# Sensor row 0 completes this many core clocks after its delayed trigger:
# half a PCLK to sample the trigger, 16 PCLKs of FV lead, 640 pixels, the I/O
# register, and the capture FIFO crossing. Measured on the smoke case.
SENSOR_CLOCKS = 1 + 658.5 * PCLK_CLOCKS + 6
MARGIN_CLOCKS = 300

# sensor_model frame shape in PCLKs
LINE = 800
FV_LEAD = 16
FV_TAIL = 16
DROP_GAP_CLOCKS = 100e3 / (1e3 / 75.0)

PLAN_HEIGHT = 1
PLAN_FRAMES = 3
PLAN_VIEW = 4
PLAN_WRITE = 5
PLAN_ACTION = 6
PLAN_TRAILERS = 7
PLAN_DEADLINE = 8
PLAN_WIDTH = 9
RESETS = {"core": 1, "sdram": 2, "usb": 3, "sensor": 4}


class CaseError(Exception):
    pass


def frame_list(case):
    if "frames" in case:
        return [frame.get("events", {}) for frame in case["frames"]]
    return [case.get("events", {})]


def actions(case):
    return case.get("bench", {}).get("actions", [])


def frame_modes(case, count):
    """How each frame is judged: exact, abandoned (core reset) or cut (sdram or usb reset)."""
    modes = ["exact"] * count
    for action in actions(case):
        kind = action["reset"]
        if kind == "core":
            modes[action["frame"]] = "abandoned"
        elif kind in ("sdram", "usb") and modes[action["frame"]] == "exact":
            modes[action["frame"]] = "cut"
    return modes


def cut_before(modes, n):
    """Cut frames before frame n that DROPPED_FRAMES still counts, i.e. with no core reset after them."""
    count = 0
    for m in range(n):
        if modes[m] == "abandoned":
            count = 0
        elif modes[m] == "cut":
            count += 1
    return count


# PLAN
def plan(case_path, out):
    case = load_case(case_path)
    regs = case_registers(case)
    height = regs.frame_height
    events = frame_list(case)
    lines = [(PLAN_HEIGHT, height), (PLAN_FRAMES, len(events)), (PLAN_WIDTH, regs.trigger_width)]
    sensor_resets = []
    for frame, frame_events in enumerate(events):
        for view, name in enumerate(VIEW_NAMES):
            event = frame_events.get(name, {})
            offset = float(event.get("start_offset", 0.0))
            # keep the bench's margin from moving a row across a nominal boundary
            if (offset - math.floor(offset)) + MARGIN_CLOCKS / regs.line_period >= 1.0:
                raise CaseError(f"frame {frame} {name}: start offset {offset} too close to the next line")
            row0 = regs.row0_delay + offset * regs.line_period + MARGIN_CLOCKS
            delay = row0 - SENSOR_CLOCKS
            if delay < 0:
                raise CaseError(f"frame {frame} {name}: ROW0_DELAY {regs.row0_delay} too short for offset {offset}")
            drop = int(event.get("drop_row", -1))
            if event.get("by") == "sensor_reset":
                # reset the sensor FIFO 950 clocks before the row would complete
                at = row0 + drop * regs.line_period - 950
                sensor_resets.append(dict(frame=frame, reset="sensor", view=name, at=at))
                drop = -1
            torn = int(event.get("torn_row", -1))
            never = int(bool(event.get("never_starts", False)))

            # the sensor must be idle again before the next trigger reaches it
            blank = (45 * height + 479) // 480
            if never:
                end = 0
            elif drop >= 0:
                end = row0 + drop * regs.line_period + DROP_GAP_CLOCKS
            else:
                end = delay + (FV_LEAD + height * LINE + FV_TAIL + blank * LINE) * PCLK_CLOCKS
            if end + 2 * LINE * PCLK_CLOCKS > regs.frame_period:
                raise CaseError(f"frame {frame} {name}: sensor busy until clock {end:.0f}, "
                                f"FRAME_PERIOD {regs.frame_period}")
            lines.append((PLAN_VIEW, frame, view, int(round(delay * CORE_PS)), drop, torn, never))

    writes = []
    if "frames" in case:
        with open(os.path.join(out, "writes.hex")) as f:
            for line in f:
                frame, address, value = line.split()
                writes.append((int(frame, 16), int(address, 16), int(value, 16)))
    else:
        with open(os.path.join(out, "regs.hex")) as f:
            for line in f:
                address, value = line.split()
                writes.append((0, int(address, 16), int(value, 16)))
        writes.append((0, 0x0010, 1))
    for frame, address, value in writes:
        lines.append((PLAN_WRITE, frame, address, value))

    for action in actions(case) + sensor_resets:
        view = VIEW_NAMES.index(action["view"]) if "view" in action else 0
        lines.append((PLAN_ACTION, action["frame"], RESETS[action["reset"]], view,
                      int(round(action["at"] * CORE_PS))))

    modes = frame_modes(case, len(events))
    lines.append((PLAN_TRAILERS, sum(1 for mode in modes if mode == "exact")))
    lines.append((PLAN_DEADLINE, int(round((regs.frame_period + 40_000) * CORE_PS))))
    with open(os.path.join(out, "plan.txt"), "w") as f:
        for line in lines:
            f.write(" ".join(str(x) for x in line + (0,) * (7 - len(line))) + "\n")


# RESULT FILES
def split_records(words):
    records = []
    i = 0
    while i < len(words):
        if words[i] >> 16 != MAGIC >> 16:
            raise CaseError(f"expected records: word {i} is not a record header")
        length = ROW_WORDS if words[i] & 0xFF == 1 else TRAILER_WORDS
        records.append(words[i:i + length])
        i += length
    return records


def read_hex(path):
    with open(path) as f:
        return [int(line, 16) for line in f if line.strip()]


def expected_frames(case, out):
    with open(os.path.join(out, "summary.json")) as f:
        summary = json.load(f)
    if "frames" in case:
        frames = []
        for n, counts in enumerate(summary["frames"]):
            directory = os.path.join(out, f"frame{n}")
            frames.append(dict(counts, records=split_records(read_hex(os.path.join(directory, "records.hex"))),
                               reach_error=read_hex(os.path.join(directory, "reach_error.hex"))))
        return frames
    return [dict(summary, frame=1, sequence=1, records=split_records(read_hex(os.path.join(out, "records.hex"))),
                 reach_error=read_hex(os.path.join(out, "reach_error.hex")))]


def read_bench(out):
    bench = dict(records=[], triggers=[], counters=[], final=None, probes=[], errors=[], done=None,
                 timeout=[], host=None, row0=[], led=None, width=None, closed=[])
    path = os.path.join(out, "bench.out")
    if not os.path.exists(path):
        raise CaseError("bench.out missing")
    with open(path) as f:
        for line in f:
            field = line.split()
            if not field:
                continue
            kind = field[0]
            if kind == "R":
                bench["records"].append((int(field[1]), [int(x, 16) for x in field[3:]]))
            elif kind == "T":
                bench["triggers"].append((int(field[1]), int(field[2]), int(field[3])))
            elif kind in ("C", "F"):
                entry = dict(time=int(field[1]), status=int(field[2]),
                             values=[int(x, 16) for x in field[3:]])
                if kind == "C":
                    bench["counters"].append(entry)
                else:
                    bench["final"] = entry
            elif kind == "P":
                bench["probes"].append(field[1:])
            elif kind == "E":
                bench["errors"].append(" ".join(field[2:]))
            elif kind == "X":
                bench["timeout"].append(" ".join(field[1:]))
            elif kind == "H":
                bench["host"] = [int(x) for x in field[1:]]
            elif kind == "Q":
                bench["closed"].append(dict(time=int(field[1]), number=int(field[2]), torn=int(field[3]),
                                            dropped=int(field[4])))
            elif kind == "K":
                bench["row0"].append((int(field[1]), int(field[2]), int(field[3])))
            elif kind == "Y":
                bench["width"] = int(field[2])
            elif kind == "L":
                bench["led"] = int(field[1], 16)
            elif kind == "D":
                bench["done"] = [int(x) for x in field[1:]]
    return bench


# CHECKS
class Checker:
    def __init__(self, name):
        self.name = name
        self.failures = []
        self.notes = []

    def fail(self, text):
        self.failures.append(text)

    def note(self, text):
        self.notes.append(text)


def xor(words):
    value = 0
    for word in words:
        value ^= word
    return value


def compare_record(check, where, got, expected):
    if len(got) != len(expected):
        check.fail(f"{where}: {len(got)} words, expected {len(expected)}")
        return False
    if got[7] != xor(got[:7]):
        check.fail(f"{where}: header XOR {got[7]:08x}, words 0 to 6 give {xor(got[:7]):08x}")
    bad = [i for i in range(len(got)) if i != 7 and got[i] != expected[i]]
    if bad:
        i = bad[0]
        check.fail(f"{where}: {len(bad)} words differ, first word {i}: {got[i]:08x}, expected {expected[i]:08x}")
        return False
    return True


def check_rows_before(check, where, rows_got, rows_want):
    """Rows that arrived before a reset: rows 0 upwards, word for word apart from word 5."""
    ys = [r[2] & 0xFFFF for r in rows_got]
    if ys != list(range(len(ys))):
        check.fail(f"{where}: rows before the reset {ys} are not 0 to {len(ys) - 1}")
    for r in rows_got:
        y = r[2] & 0xFFFF
        if y not in rows_want or len(r) != ROW_WORDS:
            check.fail(f"{where}: bad row record for row {y}")
            continue
        fixed = list(r)
        fixed[7] ^= r[5]
        fixed[5] = 0
        compare_record(check, f"{where} row {y}", fixed, rows_want[y])


def renumber(record, number):
    record = list(record)
    record[7] ^= record[1] ^ number
    record[1] = number
    return record


def check_case(case_path, out):
    case = load_case(case_path)
    regs = case_registers(case)
    height = regs.frame_height
    check = Checker(case["name"])
    expected = expected_frames(case, out)
    bench = read_bench(out)
    modes = frame_modes(case, len(expected))

    if bench["done"] is None:
        check.fail("bench did not finish (no final line in bench.out)")
    for text in bench["errors"]:
        check.fail(f"bench: {text}")
    for text in bench["timeout"]:
        check.fail(f"bench: {text}")
    if len(bench["triggers"]) != len(expected):
        check.fail(f"{len(bench['triggers'])} triggers, the plan has {len(expected)} frames")

    # row 0 completion against the model's timing
    for time, view, clocks in bench["row0"]:
        check.note(f"row 0 of view {view} complete at clock {clocks}")

    # triggers FRAME_PERIOD apart, except where a core reset stopped them
    core_ns = bench["width"] / regs.trigger_width / 1000 if bench["width"] else CORE_PS / 1000
    for (before, n, _), (after, _, _) in zip(bench["triggers"], bench["triggers"][1:]):
        if n < len(modes) and modes[n] != "abandoned":
            clocks = (after - before) / core_ns
            if abs(clocks - regs.frame_period) > 1.5:
                check.fail(f"triggers {n} and {n + 1} are {clocks:.1f} clocks apart, "
                           f"FRAME_PERIOD {regs.frame_period}")

    # records and closed frames to frames of the plan by the latest trigger with their frame number
    def owner_of(time, number):
        owner = None
        for trigger_time, index, trigger_number in bench["triggers"]:
            if trigger_time <= time and trigger_number == number:
                owner = index
        return owner if owner is not None and owner < len(expected) else None

    per_frame = [[] for _ in expected]
    for time, words in bench["records"]:
        if len(words) < 2:
            check.fail(f"record of {len(words)} words at {time} ns")
            continue
        owner = owner_of(time, words[1])
        if owner is None:
            check.fail(f"record with frame number {words[1]} at {time} ns matches no trigger")
            continue
        per_frame[owner].append(words)

    # the core's own frame results, for cut frames whose trailer never arrives
    closed = [None] * len(expected)
    for entry in bench["closed"]:
        owner = owner_of(entry["time"], entry["number"])
        if owner is not None:
            closed[owner] = entry

    # frame numbers restart at 1 after a core reset
    number = [None] * len(expected)
    count = 0
    for n in range(len(expected)):
        count += 1
        number[n] = count
        if modes[n] == "abandoned":
            count = 0
    renumbered = [number[n] != expected[n]["frame"] for n in range(len(expected))]

    counters = list(bench["counters"])
    for n, frame in enumerate(expected):
        got = per_frame[n]
        want = [renumber(r, number[n]) if renumbered[n] else r for r in frame["records"]]
        rows_want = {r[2] & 0xFFFF: r for r in want if r[0] & 0xFF == 1}
        rows_got = [r for r in got if r[0] & 0xFF == 1]
        trailers_got = [r for r in got if r[0] & 0xFF == 2]
        where = f"frame {n}"

        # header word 5: clocks from the trigger, rising along the frame
        last_clocks = 0
        for r in rows_got:
            if len(r) == ROW_WORDS and not last_clocks < r[5] < regs.frame_period:
                check.fail(f"{where} row {r[2] & 0xFFFF}: header word 5 = {r[5]} out of order or range")
            last_clocks = r[5] if len(r) == ROW_WORDS else last_clocks

        if modes[n] == "exact":
            if len(got) != len(want):
                check.fail(f"{where}: {len(rows_got)} rows and {len(trailers_got)} trailers, "
                           f"expected {len(want) - 1} rows and 1 trailer")
            for i, (g, w) in enumerate(zip(got, want)):
                label = f"{where} row {w[2] & 0xFFFF}" if w[0] & 0xFF == 1 else f"{where} trailer"
                fixed = list(g)
                if w[0] & 0xFF == 1 and len(g) == ROW_WORDS:
                    fixed[7] ^= g[5]
                    fixed[5] = 0
                compare_record(check, label, fixed, w)

        elif modes[n] == "abandoned":
            if trailers_got:
                check.fail(f"{where}: trailer of a frame abandoned by a core reset")
            check_rows_before(check, where, rows_got, rows_want)
            check.note(f"{where}: {len(rows_got)} rows arrived before the core reset")

        else:
            # an sdram or usb reset discards the rest of the frame, its trailer too
            if trailers_got:
                check.fail(f"{where}: trailer of a frame cut by a reset")
            check_rows_before(check, where, rows_got, rows_want)
            if closed[n] is None:
                check.fail(f"{where}: the core did not close the frame")
            else:
                check.note(f"{where}: {len(rows_got)} rows arrived before the reset, the core closed the frame "
                           f"with {closed[n]['dropped']} rows dropped, torn {closed[n]['torn']}")

        # counters read after the trailer
        for t in trailers_got:
            if not counters:
                check.fail(f"{where}: no counter read after the trailer")
                break
            c = counters.pop(0)
            frame_number, invalid, degraded, dropped = c["values"][:4]
            if c["status"] != 0:
                check.fail(f"{where}: counter read status {c['status']}")
            want_counts = (t[1], frame["invalid"], frame["degraded"], t[4] & 0xFFFF)
            if (frame_number, invalid, degraded, dropped) != want_counts:
                check.fail(f"{where}: FRAME_NUMBER, INVALID_PIXELS, DEGRADED_PIXELS, DROPPED_ROWS = "
                           f"{(frame_number, invalid, degraded, dropped)}, expected {want_counts}")
            if c["values"][5] != cut_before(modes, n):
                check.fail(f"{where}: DROPPED_FRAMES {c['values'][5]} after the trailer, "
                           f"{cut_before(modes, n)} cut frames before it")

    # final registers: only frames after the last core reset count
    final = bench["final"]
    if final is None:
        check.fail("no final register read")
    else:
        start = max([n + 1 for n in range(len(expected)) if modes[n] == "abandoned"], default=0)
        values = final["values"]
        sticky, status, commit, control = values[6], values[7], values[8], values[9]
        reach = 0
        lost = 0
        for frame in expected[start:]:
            for bits in frame["reach_error"]:
                reach |= bits
            for v, u in enumerate(frame["usable"]):
                if u < height:
                    lost |= 1 << v
        if sticky & 7 != reach:
            check.fail(f"STICKY reach error bits {sticky & 7:03b}, model {reach:03b}")
        if (sticky >> 3) & 7 != lost:
            check.fail(f"STICKY view lost bits {(sticky >> 3) & 7:03b}, model {lost:03b}")
        # a cut frame has no trailer, so the core's own result stands in for it
        trailers = [r for r in sum(per_frame[start:], []) if r[0] & 0xFF == 2]
        cut = [closed[n] for n in range(start, len(expected)) if modes[n] == "cut" and closed[n] is not None]
        dropped_any = any(t[4] & 0xFFFF for t in trailers) or any(c["dropped"] for c in cut)
        torn_frames = sum((t[3] >> 20) & 1 for t in trailers) + sum(c["torn"] for c in cut)
        if (sticky >> 6) & 1 != int(bool(dropped_any)):
            check.fail(f"STICKY row dropped bit {(sticky >> 6) & 1} although {'some' if dropped_any else 'no'} "
                       f"frame counts a dropped row")
        if bench["led"] is not None:
            led = bench["led"]
            want_error = int(bool(sticky & 0x1FF))
            if (led >> 3) & 1 != want_error:
                check.fail(f"LED 3 is {(led >> 3) & 1} with STICKY {sticky:03x}")
            if (led >> 1) & 1 != int(status & 3 == 1):
                check.fail(f"LED 1 is {(led >> 1) & 1} with the reference state {status & 3}")
        cut_frames = cut_before(modes, len(expected))
        if (sticky >> 7) & 1 != int(cut_frames > 0):
            check.fail(f"STICKY frame dropped bit {(sticky >> 7) & 1} with {cut_frames} cut frames")
        if (sticky >> 8) & 1:
            check.fail(f"STICKY schedule error set: {sticky:03x}")
        last = expected[-1]
        for v, u in enumerate(last["usable"]):
            state = (status >> (2 * v)) & 3
            if state != (1 if u == height else 2):
                check.fail(f"STATUS view {v} state {state} after a frame with U = {u}")
        if (status >> 8) & 3 != 3:
            check.fail(f"STATUS {status:03x}: PLL or SDRAM not ready at the end")
        if commit != (last["sequence"] << 16):
            check.fail(f"COMMIT reads {commit:08x}, expected sequence {last['sequence']} and nothing pending")
        if control != 2:
            check.fail(f"CONTROL reads {control:x} at the end, expected 2")
        if values[5] != cut_frames:
            check.fail(f"DROPPED_FRAMES {values[5]}, {cut_frames} frames cut by a reset")
        if values[4] != torn_frames:
            check.fail(f"TORN_FRAMES {values[4]}, {torn_frames} frames torn")
    return check


def main(argv=None):
    parser = argparse.ArgumentParser(prog="scenario.py")
    parser.add_argument("command", choices=("plan", "check"))
    parser.add_argument("case")
    parser.add_argument("out")
    args = parser.parse_args(argv)
    try:
        if args.command == "plan":
            plan(args.case, args.out)
            return 0
        check = check_case(args.case, args.out)
    except (CaseError, OSError, ValueError, KeyError) as error:
        print(f"{os.path.basename(args.case)}: FAIL {error}")
        return 1
    with open(os.path.join(args.out, "check.txt"), "w") as f:
        for text in check.notes:
            f.write(f"note: {text}\n")
        for text in check.failures:
            f.write(f"FAIL: {text}\n")
    for text in check.failures[:20]:
        print(f"{check.name}: FAIL {text}")
    print(f"{check.name}: {'PASS' if not check.failures else 'FAIL'} "
          f"({len(check.failures)} failures)")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
