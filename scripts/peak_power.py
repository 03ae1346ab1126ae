#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# peak_power.py    Names the peak of the two power workloads
# ---------------------------------------------------------------------------
"""Reads the power and drop figures of the sign-off runs of both workloads
and names the peak.  Usage: peak_power.py NAME=REPORT.json NAME=REPORT.json"""
import json
import sys

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "macro_power_mw", "workload_ns", "ir_drop_pct"]


def read(report_path):
    with open(report_path) as handle:
        report = json.load(handle)
    for check in ("power", "ir"):
        status = report.get("checks", {}).get(check, {}).get("status", "missing")
        if status != "pass":
            raise ValueError(f"{report_path}: {check} check {status}")
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise ValueError(f"{report_path}: no figure {', '.join(missing)}")
    return {name: float(figures[name]) for name in FIGURES}


def main(arguments):
    if len(arguments) != 2 or any("=" not in argument for argument in arguments):
        print(__doc__)
        return 2
    results = {}
    for argument in arguments:
        name, path = argument.split("=", 1)
        try:
            results[name] = read(path)
        except (OSError, ValueError) as error:
            print(f"peak power: {error}")
            print("PEAK POWER FAIL")
            return 1
    print(f"{'workload':<12}" + "".join(f"{name:>20}" for name in FIGURES))
    for name, figures in results.items():
        print(f"{name:<12}" + "".join(f"{figures[key]:>20.3f}" for key in FIGURES))
    peak = max(results, key=lambda name: results[name]["power_mw"])
    print(f"peak power: {peak}, {results[peak]['power_mw']:.3f} mW")
    print("PEAK POWER PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
