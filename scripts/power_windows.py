#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_windows.py    Windowed peak power of a release
# ---------------------------------------------------------------------------
"""Power of a release on its full-rate windows.

power_windows.py configs CONFIG WORKLOAD_LOG MARCH_LOG BENCH_DESIGN OUT
    Reads the window marks of the probe runs and writes OUT/windows.csv and
    one copy of CONFIG for each window (OUT/cfg/NAME.toml), in which only
    the power run, its window and, for the dense and idle runs, the design
    change.
power_windows.py bench-design CONFIG LOWPOWER_DESIGN OUT_JSON
    Writes the design of CONFIG with the bench and model of release 3.1,
    whose bench holds the dense and idle runs.
power_windows.py pick OUT
    Copies the configuration of the March program with the highest power
    to OUT/cfg/march_peak.toml.
power_windows.py late-window CONFIG OUT_TOML
    Writes CONFIG with its power window ending 1 ns late, for the selftest.
power_windows.py judge CONFIG OUT
    Prints every window's figures and the peak, and fails unless each
    report holds its figures, power and drop passed on both capture
    windows, the highest March program and idle, and CONFIG's own power
    window is the peak window.
"""
import csv
import json
import os
import re
import sys

KINDS = ["macro_power_mw", "sequential_power_mw", "clock_power_mw", "combinational_power_mw",
         "leakage_power_mw"]
# windows that the run marks itself, with release 3.1's bench
FIGURE_WINDOWS = [("dense", "+test=dense"), ("idle", "+test=idle")]
MIN_WORDS = 512


class WindowError(Exception):
    pass


# ---------------------------------------------------------------------------
# Window marks
# ---------------------------------------------------------------------------

def read_marks(log_path):
    marks = {}
    with open(log_path) as handle:
        for line in handle:
            if not line.startswith("WINDOW "):
                continue
            fields = line.split()
            if len(fields) != 5:
                raise WindowError(f"{log_path}: unreadable mark: {line.strip()}")
            name, start, end, count = fields[1], float(fields[2]), float(fields[3]), int(fields[4])
            if end <= start:
                raise WindowError(f"{log_path}: window {name} ends before it starts")
            marks[name] = (start, end, count)
    return marks


def windows_of(workload_log, march_log):
    workload = read_marks(workload_log)
    march = read_marks(march_log)
    if "capture" not in workload:
        raise WindowError(f"{workload_log}: no capture window")
    start, end, words = workload["capture"]
    if words < MIN_WORDS:
        raise WindowError(f"{workload_log}: capture window holds {words} words, fewer than {MIN_WORDS}")
    windows = [("capture", "test=workload", start, end, words)]

    # A program with no elements runs no macro and is left out.
    programs = sorted((name for name in march if name.startswith("march_")),
                      key=lambda name: int(name.split("_")[1]))
    for name in programs:
        start, end, operations = march[name]
        if operations > 0:
            windows.append((name, "test=march", start, end, operations))
    if len(windows) < 2:
        raise WindowError(f"{march_log}: no March program with operations")
    return windows


# ---------------------------------------------------------------------------
# Configuration copies
# ---------------------------------------------------------------------------

def power_section(text):
    match = re.search(r"^\[power\]\n(.*?)(?=^\[|\Z)", text, flags=re.M | re.S)
    if not match:
        raise WindowError("configuration has no [power] table")
    return match


def with_window(text, run, start, end, design=None):
    match = power_section(text)
    body = match.group(1)
    kept = [line for line in body.splitlines(keepends=True)
            if not re.match(r"(workload|from_ns|to_ns)\s*=", line)]
    # a time is a number, a FIGURE name a string
    def value(mark):
        return f'"{mark}"' if isinstance(mark, str) else f"{mark:.3f}"
    window = [f'workload    = "{run}"\n', f"from_ns     = {value(start)}\n", f"to_ns       = {value(end)}\n"]
    mode_index = next((i for i, line in enumerate(kept) if line.startswith("mode")), 0)
    kept[mode_index + 1:mode_index + 1] = window
    text = text[:match.start(1)] + "".join(kept) + text[match.end(1):]
    if design:
        text, count = re.subn(r'^design\s*=.*$', f'design  = "{design}"', text, count=1, flags=re.M)
        if count != 1:
            raise WindowError("configuration has no design line")
    return text


def configured_window(text):
    body = power_section(text).group(1)
    values = {}
    for key in ("workload", "from_ns", "to_ns"):
        found = re.search(rf"^{key}\s*=\s*(.+?)\s*(#.*)?$", body, flags=re.M)
        if not found:
            raise WindowError(f"configuration's [power] has no {key}")
        values[key] = found.group(1).strip().strip('"')
    return values


def command_configs(config, workload_log, march_log, bench_design, out):
    with open(config) as handle:
        text = handle.read()
    windows = windows_of(workload_log, march_log)
    os.makedirs(os.path.join(out, "cfg"), exist_ok=True)
    with open(os.path.join(out, "windows.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["window", "run", "from_ns", "to_ns", "count"])
        for name, run, start, end, count in windows:
            writer.writerow([name, run, f"{start:.3f}", f"{end:.3f}", count])
            with open(os.path.join(out, "cfg", f"{name}.toml"), "w") as cfg:
                cfg.write(with_window(text, run, start, end))
        for name, run in FIGURE_WINDOWS:
            writer.writerow([name, run, f"{name}_from_ns", f"{name}_to_ns", 0])
            with open(os.path.join(out, "cfg", f"{name}.toml"), "w") as cfg:
                cfg.write(with_window(text, run, f"{name}_from_ns", f"{name}_to_ns", design=bench_design))
    for name, run, start, end, count in windows:
        print(f"power windows: {name:<10} {run:<14} {start:>12.3f} {end:>12.3f} ns  {count}")
    return 0


def command_bench_design(config, lowpower_design, out_json):
    with open(config) as handle:
        found = re.search(r'^design\s*=\s*"([^"]+)"', handle.read(), flags=re.M)
    if not found:
        raise WindowError(f"{config}: no design line")
    with open(found.group(1)) as handle:
        design = json.load(handle)
    with open(lowpower_design) as handle:
        bench = json.load(handle)
    design["bench"] = bench["bench"]
    design["model"] = bench["model"]
    with open(out_json, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


def command_late_window(config, out_toml):
    with open(config) as handle:
        text = handle.read()
    window = configured_window(text)
    late = with_window(text, window["workload"], float(window["from_ns"]), float(window["to_ns"]) + 1.0)
    with open(out_toml, "w") as handle:
        handle.write(late)
    return 0


# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

def read_windows(out):
    with open(os.path.join(out, "windows.csv")) as handle:
        return list(csv.DictReader(handle))


def read_report(out, name, need_ir):
    path = os.path.join(out, name, "report.json")
    with open(path) as handle:
        report = json.load(handle)
    checks = report.get("checks", {})
    wanted = ("power", "ir") if need_ir else ("power",)
    figures = {}
    for check in wanted:
        entry = checks.get(check)
        if entry is None:
            raise WindowError(f"{path}: no {check} check")
        for key, figure in entry.get("figures", {}).items():
            figures[key] = figure["value"]
        figures[f"{check}_status"] = entry.get("status", "missing")
    needed = ["power_mw", "workload_ns", "workload_energy_nj"] + KINDS + (["ir_drop_pct"] if need_ir else [])
    missing = [key for key in needed if key not in figures]
    if missing:
        raise WindowError(f"{path}: no figure {', '.join(missing)}")
    return figures


def march_powers(out):
    powers = {}
    for row in read_windows(out):
        if row["window"].startswith("march_"):
            powers[row["window"]] = read_report(out, row["window"], False)["power_mw"]
    if not powers:
        raise WindowError(f"{out}: no March window")
    return powers


def command_pick(out):
    powers = march_powers(out)
    highest = max(powers, key=powers.get)
    source = os.path.join(out, "cfg", f"{highest}.toml")
    with open(source) as handle:
        text = handle.read()
    with open(os.path.join(out, "cfg", "march_peak.toml"), "w") as handle:
        handle.write(text)
    with open(os.path.join(out, "march_peak.txt"), "w") as handle:
        handle.write(highest + "\n")
    print(f"power windows: highest March program {highest}, {powers[highest]:.3f} mW")
    return 0


def command_judge(config, out):
    rows = {row["window"]: row for row in read_windows(out)}
    powers = march_powers(out)
    with open(os.path.join(out, "march_peak.txt")) as handle:
        highest = handle.read().strip()
    if highest != max(powers, key=powers.get):
        raise WindowError(f"{out}: march_peak.txt names {highest}, not the highest program")

    judged = {name: read_report(out, name, True) for name in ("capture", "dense", "march_peak", "idle")}

    header = f"{'window':<12}{'from_ns':>12}{'to_ns':>12}{'power_mw':>10}{'energy_nj':>11}{'drop_pct':>10}" + \
             "".join(f"{key.replace('_power_mw', ''):>15}" for key in KINDS)
    print(header)
    for name in ["capture"] + sorted(powers, key=lambda n: int(n.split("_")[1])) + ["dense", "idle"]:
        figures = judged[name] if name in judged else read_report(out, name, False)
        row = rows[name]
        drop = judged["march_peak"]["ir_drop_pct"] if name == highest else \
            figures["ir_drop_pct"] if name in judged else None
        times = [row["from_ns"], row["to_ns"]]
        times = [f"{float(t):.3f}" if t[0].isdigit() else "figure" for t in times]
        print(f"{name:<12}{times[0]:>12}{times[1]:>12}"
              f"{figures['power_mw']:>10.2f}{figures['workload_energy_nj']:>11.1f}"
              f"{(f'{drop:.3f}' if drop is not None else '-'):>10}"
              + "".join(f"{figures[key]:>15.2f}" for key in KINDS))
    idle = judged["idle"]

    failures = []
    for name, figures in judged.items():
        for check in ("power", "ir"):
            if figures[f"{check}_status"] != "pass":
                failures.append(f"{name}: {check} {figures[f'{check}_status']}")

    # the peak is the largest of both capture windows and the March window
    candidates = {"capture": judged["capture"], "dense": judged["dense"], highest: judged["march_peak"]}
    peak_name = max(candidates, key=lambda name: candidates[name]["power_mw"])
    peak_figures = candidates[peak_name]
    print(f"peak: {peak_name}, {peak_figures['power_mw']:.3f} mW, drop {peak_figures['ir_drop_pct']:.3f}%")
    print(f"idle: {idle['power_mw']:.3f} mW")

    with open(config) as handle:
        configured = configured_window(handle.read())
    peak_row = rows[peak_name]
    expected = {"workload": peak_row["run"], "from_ns": peak_row["from_ns"], "to_ns": peak_row["to_ns"]}
    for key, value in expected.items():
        try:
            same = abs(float(configured[key]) - float(value)) < 0.0005
        except ValueError:
            same = configured[key] == value
        if not same:
            failures.append(f"{config}: [power] {key} is {configured[key]}, the peak window's is {value}")

    for failure in failures:
        print(f"power windows: {failure}")
    print("POWER WINDOWS " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def main(arguments):
    commands = {"configs": (command_configs, 5), "bench-design": (command_bench_design, 3),
                "late-window": (command_late_window, 2),
                "pick": (command_pick, 1), "judge": (command_judge, 2)}
    if not arguments or arguments[0] not in commands or len(arguments) - 1 != commands[arguments[0]][1]:
        print(__doc__)
        return 2
    command, _ = commands[arguments[0]]
    try:
        return command(*arguments[1:])
    except (OSError, ValueError, KeyError, WindowError) as error:
        print(f"power windows: {error}")
        print("POWER WINDOWS FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
