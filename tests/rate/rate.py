"""Plan and result check of a full-rate run, with per-frame latency, bandwidth and drops."""
import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests", "top"))

from alphard.case import load_case, case_registers, VIEW_NAMES  # noqa: E402
from alphard.frame import usable_rows  # noqa: E402
from scenario import (CORE_PS, MARGIN_CLOCKS, SENSOR_CLOCKS, ROW_WORDS, Checker,  # noqa: E402
                      compare_record, read_hex, renumber, split_records)

PCLK_CLOCKS = 75.0 / 25.2
LINE = 800
FV_LEAD = 16
FV_TAIL = 16
LATENCY_LIMIT_US = 1500.0
BANDWIDTH_BUDGET = 350e6                      # bytes/s, the specification's SDRAM budget
SDRAM_PEAK = 125e6 * 4
HOST_DRAIN = 200e6                            # bytes/s, the specification's assumed host drain
LOST_PER_STRETCH = 1.05                       # clocks; the bridge protocol costs one per ready stretch
TURN_CLOCKS = 9                               # bridge clocks without IN words for one register command
COUNTER_READS = 9                             # register reads after every trailer

PLAN_HEIGHT = 1
PLAN_FRAMES = 2
PLAN_WIDTH = 3
PLAN_VIEW = 4
PLAN_WRITE = 5
PLAN_STALL = 6
PLAN_DEADLINE = 7


class CaseError(Exception):
    pass


def bench_settings(case):
    bench = case.get("bench", {})
    return bench.get("frames", len(case["frames"])), bench.get("stall_frame", -1), bench.get("stall_frames", 0)


def deadline_frames(case):
    """Frame periods after the last trigger that the bench waits for the last trailer."""
    return case.get("bench", {}).get("deadline_frames", 3)


def frame_events(case, n):
    """Sensor events of bench frame n: the case's frames repeat in turn."""
    return case["frames"][n % len(case["frames"])].get("events", {})


# MODEL VECTORS
# The model runs the case's own frames once, and the result is kept under a
# key of the case, its rig and every model source.
# The bench's own settings stay out of the key, so cases that differ only in
# them share one model run.
def model_key(case):
    digest = hashlib.sha256()
    model_case = {key: value for key, value in case.items() if key not in ("bench", "name", "directory")}
    digest.update(json.dumps(model_case, sort_keys=True).encode())
    for path in [os.path.join(case["directory"], case["rig"] + ".json")] + sorted(
            os.path.join(ROOT, "model", "alphard", name)
            for name in os.listdir(os.path.join(ROOT, "model", "alphard")) if name.endswith(".py")):
        with open(path, "rb") as f:
            digest.update(f.read())
    return digest.hexdigest()[:16]


def vectors(case_path, case, cache):
    directory = os.path.join(cache, model_key(case))
    if os.path.exists(os.path.join(directory, "summary.json")):
        return directory, True
    partial = directory + ".partial"
    shutil.rmtree(partial, ignore_errors=True)
    subprocess.run([sys.executable, "-m", "alphard.vectors", "--case", case_path, "--out", partial],
                   check=True, stdout=subprocess.DEVNULL, env=dict(os.environ, PYTHONPATH=os.path.join(ROOT, "model")))
    os.rename(partial, directory)
    return directory, False


# PLAN
def plan(case_path, out, cache):
    case = load_case(case_path)
    regs = case_registers(case)
    height = regs.frame_height
    frames, stall_frame, stall_frames = bench_settings(case)
    model_dir, cached = vectors(case_path, case, cache)
    for v in range(3):
        shutil.copyfile(os.path.join(model_dir, "frame0", f"raw{v}.hex"), os.path.join(out, f"raw{v}.hex"))
    with open(os.path.join(out, "model_dir"), "w") as f:
        f.write(model_dir + "\n")

    # a repeated frame is exact only when every view stays live in it
    for n in range(len(case["frames"])):
        events = [frame_events(case, n).get(name, {}) for name in VIEW_NAMES]
        lost = [u for u in (usable_rows(regs, v, e) for v, e in enumerate(events)) if u != height]
        if lost and len(case["frames"]) < frames:
            raise CaseError(f"frame {n} loses a view, so its records cannot stand for later frames")

    lines = [(PLAN_HEIGHT, height), (PLAN_FRAMES, frames), (PLAN_WIDTH, regs.trigger_width)]
    sensor_frame = (FV_LEAD + height * LINE + FV_TAIL) * PCLK_CLOCKS
    for n in range(frames):
        for view, name in enumerate(VIEW_NAMES):
            offset = float(frame_events(case, n).get(name, {}).get("start_offset", 0.0))
            if offset % 1.0 + MARGIN_CLOCKS / regs.line_period >= 1.0:
                raise CaseError(f"frame {n} {name}: start offset {offset} too close to the next line")
            row0 = regs.row0_delay + offset * regs.line_period + MARGIN_CLOCKS
            delay = row0 - SENSOR_CLOCKS
            if delay < 0:
                raise CaseError(f"frame {n} {name}: ROW0_DELAY {regs.row0_delay} too short for offset {offset}")
            # 100 ppm slow over the frame, plus the trigger's own microsecond
            if delay + sensor_frame * 1.0001 + 100 > regs.frame_period:
                raise CaseError(f"frame {n} {name}: sensor busy at the next trigger")
            lines.append((PLAN_VIEW, n, view, int(round(delay * CORE_PS))))

    with open(os.path.join(model_dir, "writes.hex")) as f:
        for line in f:
            frame, address, value = (int(x, 16) for x in line.split())
            if frame != 0:
                raise CaseError("register writes after frame 0 are not supported at full rate")
            lines.append((PLAN_WRITE, address, value))
    if stall_frame >= 0:
        lines.append((PLAN_STALL, stall_frame, int(round(stall_frames * regs.frame_period * CORE_PS))))
    lines.append((PLAN_DEADLINE, int(round(deadline_frames(case) * regs.frame_period * CORE_PS))))
    with open(os.path.join(out, "split"), "w") as f:
        f.write(" ".join(str(trigger) for trigger in case.get("bench", {}).get("split", [])) + "\n")
    with open(os.path.join(out, "plan.txt"), "w") as f:
        for line in lines:
            f.write(" ".join(str(x) for x in line + (0,) * (4 - len(line))) + "\n")
    print(f"{case['name']}: plan with {frames} frames, model vectors {'cached' if cached else 'computed'} "
          f"in {model_dir}")


# BENCH OUTPUT
def read_bench(out):
    bench = dict(records=[], triggers=[], traffic=[], pixels={}, commits={}, dropped=[], ring={}, slots=[],
                 counters=[], final=None,
                 errors=[], timeout=[], host=None, done=None, width=None, stall=[], led=None)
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
                bench["triggers"].append(int(field[1]))
            elif kind == "B":
                bench["traffic"].append([int(x) for x in field[1:]])
            elif kind == "P":
                bench["pixels"][(int(field[2]), int(field[3]))] = int(field[1])
            elif kind == "O":
                if int(field[4]) == ROW_WORDS:
                    bench["commits"].setdefault((int(field[2]) - 1, int(field[3])), int(field[1]))
            elif kind == "G":
                bench["ring"].setdefault(int(field[2]) - 1, int(field[3]))
                bench["slots"].append(int(field[4]) + int(field[3]))
            elif kind == "N":
                bench["dropped"].append((int(field[1]), int(field[2]), int(field[3])))
            elif kind in ("C", "F"):
                entry = dict(time=int(field[1]), status=int(field[2]), values=[int(x, 16) for x in field[3:]])
                if kind == "C":
                    bench["counters"].append(entry)
                else:
                    bench["final"] = entry
            elif kind == "S" and len(field) == 4:
                bench["stall"].append((int(field[1]), int(field[2])))
            elif kind == "E":
                bench["errors"].append(" ".join(field[2:]))
            elif kind == "X":
                bench["timeout"].append(" ".join(field[1:]))
            elif kind == "H":
                bench["host"] = [int(x) for x in field[1:]]
            elif kind == "Y":
                bench["width"] = int(field[2])
            elif kind == "L":
                bench["led"] = int(field[1], 16)
            elif kind == "D":
                bench["done"] = [int(x) for x in field[1:]]
    return bench


def model_frames(model_dir):
    with open(os.path.join(model_dir, "summary.json")) as f:
        summary = json.load(f)
    return [dict(counts, records=split_records(read_hex(os.path.join(model_dir, f"frame{n}", "records.hex"))))
            for n, counts in enumerate(summary["frames"])]


# CHECK
def check_case(case_path, out, probes=True):
    case = load_case(case_path)
    regs = case_registers(case)
    height = regs.frame_height
    frames, stall_frame, stall_frames = bench_settings(case)
    with open(os.path.join(out, "model_dir")) as f:
        model_dir = f.read().strip()
    model = model_frames(model_dir)
    bench = read_bench(out)
    check = Checker(case["name"])

    if bench["done"] is None:
        check.fail("bench did not finish (no final line in bench.out)")

    # A stall run may reach its deadline while the ring still holds frames, so
    # the last trailer is missing and the oldest frame left may be read in part.
    left_in_ring = stall_frame >= 0 and bool(bench["traffic"]) and bench["traffic"][-1][8] > 0
    for text in bench["errors"] + bench["timeout"]:
        if not (left_in_ring and text.endswith("no trailer of the last frame by the deadline")):
            check.fail(f"bench: {text}")
    if len(bench["triggers"]) != frames:
        check.fail(f"{len(bench['triggers'])} triggers, the plan has {frames} frames")
    core_ns = bench["width"] / regs.trigger_width / 1000 if bench["width"] else CORE_PS / 1000
    for n, (before, after) in enumerate(zip(bench["triggers"], bench["triggers"][1:])):
        if abs((after - before) / core_ns - regs.frame_period) > 1.5:
            check.fail(f"triggers {n} and {n + 1} are {(after - before) / core_ns:.1f} clocks apart")

    # records by frame number; no core reset, so frame n carries number n + 1
    per_frame = [[] for _ in range(frames)]
    arrival = {}
    for time, words in bench["records"]:
        if len(words) < 8 or not 1 <= words[1] <= frames:
            check.fail(f"record at {time} ns with frame number {words[1] if len(words) > 1 else None}")
            continue
        per_frame[words[1] - 1].append(words)
        if words[0] & 0xFF == 1:
            arrival[(words[1] - 1, words[2] & 0xFFFF)] = time

    # the ring hands frames out in order, and header word 5 rises along a frame
    numbers = [words[1] for _, words in bench["records"] if len(words) > 1]
    if any(b < a for a, b in zip(numbers, numbers[1:])):
        check.fail("records of a frame arrived after records of a later frame")
    for n, records in enumerate(per_frame):
        clocks = [r[5] for r in records if r[0] & 0xFF == 1 and len(r) == ROW_WORDS]
        if any(b <= a for a, b in zip(clocks, clocks[1:])) or any(c >= regs.frame_period for c in clocks):
            check.fail(f"frame {n}: header word 5 does not rise along the frame below FRAME_PERIOD")

    stalled = set()
    if stall_frame >= 0 and len(bench["stall"]) == 2:
        begin, end = bench["stall"][0][0], bench["stall"][1][0]
        stalled = {n for n, t in enumerate(bench["triggers"]) if begin <= t < end}

    last_read = max((n for n, records in enumerate(per_frame) if records), default=-1)
    results = []
    for n in range(frames):
        want = model[n % len(model)]
        expected = want["records"] if n < len(model) else [renumber(r, n + 1) for r in want["records"]]
        got = per_frame[n]
        rows_got = [r for r in got if r[0] & 0xFF == 1]
        trailers = [r for r in got if r[0] & 0xFF == 2]
        where = f"frame {n}"
        matched = True
        rows_want = {w[2] & 0xFFFF: w for w in expected if w[0] & 0xFF == 1}
        for g in got:
            if g[0] & 0xFF == 1:
                y = g[2] & 0xFFFF
                fixed = list(g)
                fixed[7] ^= g[5]
                fixed[5] = 0
                if y not in rows_want:
                    check.fail(f"{where}: row {y} not in the model's frame")
                    matched = False
                elif not compare_record(check, f"{where} row {y}", fixed, rows_want[y]):
                    matched = False
            elif not compare_record(check, f"{where} trailer", g, expected[-1]):
                matched = False
        order = [g[2] & 0xFFFF for g in rows_got]
        if not got and (bench["ring"].get(n) == 0 or (not bench["ring"] and n in stalled)):
            outcome = "dropped whole"
        elif not got and bench["ring"].get(n) == 1 and stall_frame >= 0:
            outcome = "in the ring at the end"
        elif left_in_ring and n == last_read and not trailers and order == list(range(len(order))):
            outcome = "read in part at the end"
        elif order != list(range(height)) or len(trailers) != 1 or got[-1][0] & 0xFF != 2:
            outcome = "incomplete"
            check.fail(f"{where}: {len(rows_got)} rows and {len(trailers)} trailers, expected rows 0 to "
                       f"{height - 1} in order and then the trailer")
        else:
            outcome = "exact" if matched else "differs"
        dropped_rows = max([t[4] & 0xFFFF for t in trailers] + [r[4] >> 16 for r in rows_got]
                           + [sum(1 for _, number, _ in bench["dropped"] if number == n + 1)])
        if dropped_rows:
            check.fail(f"{where}: {dropped_rows} rows dropped")

        # latency from the reference row's last pixel to its commit in the output row FIFO
        latency = []
        for y in range(height if probes else 0):
            pixel = bench["pixels"].get((n, y))
            commit = bench["commits"].get((n, y))
            if pixel is None or commit is None:
                check.fail(f"{where} row {y}: {'last pixel' if pixel is None else 'output FIFO commit'} not seen")
                continue
            latency.append(((commit - pixel) / 1000.0, y))
        worst = max(latency) if latency else (float("nan"), -1)
        if worst[0] > LATENCY_LIMIT_US:
            check.fail(f"{where} row {worst[1]}: latency {worst[0]:.1f} us above {LATENCY_LIMIT_US:.0f} us")
        host_worst = max(((arrival[(n, y)] - bench["pixels"][(n, y)]) / 1000.0 for y in range(height)
                          if (n, y) in arrival and (n, y) in bench["pixels"]), default=float("nan"))

        # traffic over the frame period that the frame's trigger opens
        traffic = None
        if n + 1 < len(bench["traffic"]):
            a, b = bench["traffic"][n], bench["traffic"][n + 1]
            seconds = (b[0] - a[0]) * 1e-9
            written, read = (b[2] - a[2]) * 4 / seconds, (b[3] - a[3]) * 4 / seconds
            traffic = dict(written=written, read=read, total=written + read,
                           busy=((b[2] - a[2]) + (b[3] - a[3])) / max(1, b[4] - a[4]),
                           ready=(b[6] - a[6]) / max(1, b[5] - a[5]), host=(b[7] - a[7]) * 4 / seconds)
            if written + read > BANDWIDTH_BUDGET:
                check.fail(f"{where}: SDRAM traffic {(written + read) / 1e6:.1f} MB/s above the budget")
        results.append(dict(frame=n, outcome=outcome, rows=len(rows_got), trailer=len(trailers), dropped=dropped_rows,
                            latency=worst, host_latency=host_worst, traffic=traffic, stalled=n in stalled))

    drain = drain_after_stall(check, bench) if stall_frame >= 0 else None

    # the ring hands frames out oldest first, so a frame still in it at the end
    # comes after every frame that was delivered
    delivered = [r["frame"] for r in results if r["outcome"] in ("exact", "read in part at the end")]
    waiting = [r["frame"] for r in results if r["outcome"] == "in the ring at the end"]
    if waiting and delivered and min(waiting) < max(delivered):
        check.fail(f"frame {min(waiting)} still in the ring after frame {max(delivered)} was delivered")

    # counters after each trailer, away from a stall
    if stall_frame < 0:
        for entry in bench["counters"]:
            if entry["status"] != 0:
                check.fail(f"counter read status {entry['status']} at {entry['time']} ns")
                continue
            number, invalid, degraded, dropped = entry["values"][:4]
            if 1 <= number <= frames:
                want = model[(number - 1) % len(model)]
                if (invalid, degraded, dropped) != (want["invalid"], want["degraded"], 0):
                    check.fail(f"frame {number - 1}: INVALID, DEGRADED, DROPPED_ROWS = {(invalid, degraded, dropped)}, "
                               f"expected {(want['invalid'], want['degraded'], 0)}")

    # final state
    whole_drops = sum(1 for r in results if r["outcome"] == "dropped whole")
    final = bench["final"]
    if final is None:
        check.fail("no final register read")
    else:
        number, invalid, degraded, dropped, torn, dropped_frames, sticky, status, control = final["values"]
        if final["status"] != 0:
            check.fail(f"final read status {final['status']}")
        if number != frames and not waiting:
            check.fail(f"FRAME_NUMBER {number} at the end, {frames} frames")
        if dropped_frames != whole_drops:
            check.fail(f"DROPPED_FRAMES {dropped_frames}, {whole_drops} frames dropped whole")
        if torn != 0:
            check.fail(f"TORN_FRAMES {torn}")
        if sticky & 0x147 or (sticky >> 3) & 7:
            check.fail(f"STICKY {sticky:03x}: reach error, lost view, dropped row or schedule error")
        if (sticky >> 7) & 1 != int(whole_drops > 0):
            check.fail(f"STICKY frame dropped bit {(sticky >> 7) & 1} with {whole_drops} frames dropped")
        if status & 0x33F != 0x315:
            check.fail(f"STATUS {status:03x}, expected every view live, PLL locked and SDRAM ready")
        if control != 2:
            check.fail(f"CONTROL {control:x} at the end")
    if bench["host"] is not None and bench["host"][0] != 0:
        check.fail(f"{bench['host'][0]} host model errors")
    return check, results, bench, core_ns, drain


# DRAIN AFTER A STALL
# The drain periods run from the release to the last trigger that still finds
# two frames in the ring, so the reader never waited on the writer in them.
# Each register read after a trailer turns the bus to the chip and back,
# which keeps IN words off it for TURN_CLOCKS clocks (measured in the USB
# unit testbench with TXE_N held low); the ready share of those clocks is not
# counted as lost.
def drain_after_stall(check, bench):
    if len(bench["stall"]) != 2:
        check.fail("host stall not logged, so no drain figure")
        return None
    release = bench["stall"][1][0]
    traffic = bench["traffic"]
    periods = [(a, b) for a, b in zip(traffic, traffic[1:]) if a[0] >= release and b[8] >= 2]
    if not periods:
        check.fail("no frame period after the stall found the ring busy, so no drain figure")
        return None

    def total(field):
        return sum(b[field] - a[field] for a, b in periods)

    seconds = total(0) * 1e-9
    written, taken, ready = total(2) * 4 / seconds, total(7) * 4 / seconds, total(6) * 4 / seconds
    reads = COUNTER_READS * sum(1 for entry in bench["counters"]
                                if any(a[0] <= entry["time"] < b[0] for a, b in periods))
    turned = TURN_CLOCKS * reads * total(6) / total(5)
    drain = dict(first=periods[0][0][1], last=periods[-1][0][1], written=written, taken=taken, offered=ready,
                 net=taken - written, budget=HOST_DRAIN - written, lost=None, reads=reads)
    if any(len(b) < 10 for _, b in periods):
        check.fail("ready stretches not logged, so no lost clocks per stretch")
    elif total(9) == 0:
        check.fail("no ready stretch while the ring drained")
    else:
        drain["lost"] = (total(6) - total(7) - turned) / total(9)
        if drain["lost"] > LOST_PER_STRETCH:
            check.fail(f"the engine lost {drain['lost']:.2f} clocks per ready stretch while the ring drained, "
                       f"at most {LOST_PER_STRETCH} expected")
    return drain


# REPORT
def report(check, results, bench, core_ns, stall, drain):
    lines = ["| Frame | Result | Rows | Dropped | Worst latency to the row FIFO | Row | To the host | "
             "SDRAM write | SDRAM read | Total of 350 MB/s | Data bus busy | Host ready | Host took |",
             "|---|---|---|---|---|---|---|---|---|---|---|---|---|"]
    for r in results:
        t = r["traffic"]
        traffic = (f"{t['written'] / 1e6:.1f} MB/s | {t['read'] / 1e6:.1f} MB/s | "
                   f"{t['total'] / 1e6:.1f} MB/s ({100 * t['total'] / BANDWIDTH_BUDGET:.0f}%) | "
                   f"{100 * t['busy']:.1f}% | {100 * t['ready']:.1f}% | "
                   f"{t['host'] / 1e6:.1f} MB/s") if t else "| | | | |"
        label = f"{r['frame']}{' (stall)' if r['stalled'] else ''}"
        lines.append(f"| {label} | {r['outcome']} | {r['rows']} | {r['dropped']} | {r['latency'][0]:.1f} us | "
                     f"{r['latency'][1]} | {r['host_latency']:.1f} us | {traffic} |")
    latencies = [r["latency"][0] for r in results if r["latency"][1] >= 0]
    summary = [f"frames {len(results)}, exact {sum(r['outcome'] == 'exact' for r in results)}, "
               f"dropped whole {sum(r['outcome'] == 'dropped whole' for r in results)}, "
               f"rows dropped {sum(r['dropped'] for r in results)}",
               (f"worst latency to the output row FIFO {max(latencies):.1f} us (limit {LATENCY_LIMIT_US:.0f} us), "
                if latencies else "latency not measured (no internal probes), ") +
               f"core clock {core_ns * 1000:.0f} ps"]
    if stall and len(bench["stall"]) == 2:
        stalled = [r for r in results if r["stalled"]]
        kept = [r["frame"] for r in stalled if r["outcome"] == "exact"]
        lost = [r["frame"] for r in stalled if r["outcome"] == "dropped whole"]
        after = [r for r in results if r["frame"] > max([r["frame"] for r in stalled], default=-1)]
        waiting = [r["frame"] for r in results if r["outcome"] == "in the ring at the end"]
        stored = [r["frame"] for r in stalled if bench["ring"].get(r["frame"]) == 1]
        summary.append(f"ring: at most {max(bench['slots'], default=-1)} slots in use, "
                       f"{len(stored)} frames of the stall stored, "
                       f"{len(waiting)} frames still in the ring at the end")
        summary.append(f"host stall {(bench['stall'][1][0] - bench['stall'][0][0]) / 1e6:.1f} ms over "
                       f"{len(stalled)} triggers: {len(kept)} frames kept whole, {len(lost)} dropped whole "
                       f"(frames {lost[0] if lost else '-'} to {lost[-1] if lost else '-'}), "
                       f"{sum(r['outcome'] == 'exact' for r in after)} of {len(after)} frames after it exact")
    if drain:
        lost = (f"{drain['lost']:.2f} clocks lost per ready stretch besides the turnarounds of "
                f"{drain['reads']} register reads" if drain["lost"] is not None else "ready stretches not logged")
        summary.append(f"drain over frame periods {drain['first']} to {drain['last']}: host offered "
                       f"{drain['offered'] / 1e6:.1f} MB/s and took {drain['taken'] / 1e6:.1f} MB/s, {lost}")
        summary.append(f"drain net of {drain['written'] / 1e6:.1f} MB/s of writes: {drain['net'] / 1e6:.1f} MB/s, "
                       f"budget {drain['budget'] / 1e6:.1f} MB/s at the assumed {HOST_DRAIN / 1e6:.0f} MB/s host "
                       f"drain, {'met' if drain['net'] >= drain['budget'] else 'below the budget'}")
    return summary, lines


def main(argv=None):
    parser = argparse.ArgumentParser(prog="rate.py")
    parser.add_argument("command", choices=("plan", "check"))
    parser.add_argument("case")
    parser.add_argument("out")
    parser.add_argument("--cache", default=os.path.join(ROOT, "build", "rate", "model"))
    parser.add_argument("--netlist", action="store_true", help="no internal probes, so no latency figures")
    args = parser.parse_args(argv)
    try:
        if args.command == "plan":
            os.makedirs(args.cache, exist_ok=True)
            plan(args.case, args.out, args.cache)
            return 0
        check, results, bench, core_ns, drain = check_case(args.case, args.out, probes=not args.netlist)
    except (CaseError, OSError, ValueError, KeyError, subprocess.CalledProcessError) as error:
        print(f"{os.path.basename(args.case)}: FAIL {error}")
        return 1
    summary, table = report(check, results, bench, core_ns, bench_settings(load_case(args.case))[1] >= 0, drain)
    with open(os.path.join(args.out, "frames.md"), "w") as f:
        f.write("\n".join(summary + [""] + table) + "\n")
        for text in check.failures:
            f.write(f"FAIL: {text}\n")
    for text in summary:
        print(f"{check.name}: {text}")
    for text in check.failures[:20]:
        print(f"{check.name}: FAIL {text}")
    print(f"{check.name}: {'PASS' if not check.failures else 'FAIL'} ({len(check.failures)} failures)")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
