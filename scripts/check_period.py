# ---------------------------------------------------------------------------
# check_period.py    clk_core period of every sign-off mode
# ---------------------------------------------------------------------------

import json
import os
import re
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION = ROOT / "scripts" / "check_period.tcl"
SESSION_LIMIT = 300
WORKERS = 4
TOLERANCE = 0.001
SHIFT_PERIOD = 40.0
REQUIRED_MODES = ("func", "mbist", "shift")
CORNER = "slow_1p08V_125C"
SRAM_LIBRARY = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_{}_c2_bm_bist_slow_1p08V_125C.lib"
LIBERTY = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
           SRAM_LIBRARY.format("512x64"), SRAM_LIBRARY.format("512x32"),
           SRAM_LIBRARY.format("1024x64"), SRAM_LIBRARY.format("1024x32")]
INHERITED = {"CLK_CORE_PERIOD", "SIGNOFF_MODE", "SIGNOFF_CORNER", "SIGNOFF_ROLE"}


class ConfigError(Exception):
    pass


# configuration and its includes

def merge(into, extra, path):
    for key, value in extra.items():
        if key not in into:
            into[key] = value
        elif isinstance(into[key], list) and isinstance(value, list):
            into[key] = into[key] + value
        elif isinstance(into[key], dict) and isinstance(value, dict):
            merge(into[key], value, path)
        else:
            raise ConfigError(f"{path} sets '{key}' again")


def load(path, seen=()):
    if path in seen:
        raise ConfigError(f"{path} includes itself")
    try:
        with open(path, "rb") as file:
            config = tomllib.load(file)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ConfigError(f"can't read {path}: {error}")
    includes = config.pop("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        merge(config, load((ROOT / name).resolve(), seen + (path,)), name)
    return config


def expand(text, names):
    def replace(match):
        name = match.group(1) or match.group(2)
        if name in names:
            return str(names[name])
        if name in ("PDK_ROOT", "FLOW_HOME") and name in os.environ:
            return os.environ[name]
        raise ConfigError(f"'${name}' in '{text}' is not defined")
    return re.sub(r"\$\{(\w+)\}|\$(\w+)", replace, str(text))


def existing(text, names, what):
    pattern = expand(text, names)
    found = sorted(ROOT.glob(pattern)) if "*" in pattern else [ROOT / pattern]
    found = [path for path in found if path.is_file()]
    if not found:
        raise ConfigError(f"{what} '{pattern}' not found")
    return found


def read_design(path):
    try:
        design = json.loads(path.read_text())
        return design, float(design["clocks"][0]["period_ns"])
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        raise ConfigError(f"no first clock period in {path}: {error!r}")


# one session for each mode

def sessions(config_path):
    config = load(config_path.resolve())
    names = config.get("vars", {})
    design, period = read_design(existing(config.get("design", "design.json"), names, "design")[0])
    if "synth" not in config.get("files", {}):
        raise ConfigError("no synth netlist under [files]")
    netlists = existing(config["files"]["synth"], names, "netlist")
    if len(netlists) != 1:
        raise ConfigError(f"netlist pattern matches {len(netlists)} files")
    liberty = [path for library in LIBERTY for path in existing(library, {}, "Liberty")]
    modes = config.get("mode", [])
    if any("name" not in mode for mode in modes):
        raise ConfigError("a mode has no name")
    missing = [name for name in REQUIRED_MODES if name not in [mode.get("name") for mode in modes]]
    if missing:
        raise ConfigError(f"no mode {', '.join(missing)}")

    # make exports CLK_CORE_PERIOD while it builds release 3.0. It and every
    # variable that a mode sets are removed from the inherited environment,
    # so that a mode which leaves one out reads the constraints' default.
    hidden = INHERITED | {name for mode in modes for name in mode.get("vars", {})}
    base = {key: value for key, value in os.environ.items() if key not in hidden}

    runs = []
    for mode in modes:
        name = mode["name"]
        sdc = mode.get("sdc") or design.get("flow", {}).get("sdc", [])
        sdc = [sdc] if isinstance(sdc, str) else sdc
        if not sdc:
            raise ConfigError(f"mode {name} names no constraints")
        files = [path for pattern in sdc for path in existing(pattern, names, "constraints")]
        variables = {key: expand(value, names) for key, value in mode.get("vars", {}).items()}
        variables |= {"SIGNOFF_MODE": name, "SIGNOFF_CORNER": CORNER, "SIGNOFF_ROLE": "slow"}
        bad = [key for key in variables if not re.fullmatch(r"[A-Za-z_]\w*", key)]
        if bad:
            raise ConfigError(f"mode {name} has variables with bad names: {', '.join(bad)}")
        environment = base | variables | {
            "PERIOD_ROOT": str(ROOT),
            "PERIOD_NETLIST": str(netlists[0]),
            "PERIOD_LIBERTY": tcl_list(liberty),
            "PERIOD_SDC": tcl_list(files),
            "PERIOD_VARS": " ".join(variables),
        }
        expected = SHIFT_PERIOD if name == "shift" else period
        runs.append((name, expected, environment))
    return runs


def tcl_list(paths):
    return " ".join("{" + str(path) + "}" for path in paths)


def read_period(environment):
    command = ["sta", "-no_splash", "-exit", str(SESSION)]
    try:
        result = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True,
                                text=True, timeout=SESSION_LIMIT)
    except FileNotFoundError:
        return None, "sta not found"
    except subprocess.TimeoutExpired:
        return None, f"session timed out after {SESSION_LIMIT} s"
    output = result.stdout + result.stderr
    if result.returncode != 0:
        last = " | ".join(output.strip().splitlines()[-3:])
        return None, f"session exited with {result.returncode}: {last}"
    lines = re.findall(r"^period clk_core (\S+)$", result.stdout, re.MULTILINE)
    if len(lines) != 1:
        return None, f"{len(lines)} result lines in the session's output"
    if lines[0] == "none":
        return None, "no clock clk_core"
    try:
        return float(lines[0]), ""
    except ValueError:
        return None, f"unparsed period '{lines[0]}'"


def main(paths):
    if not paths:
        print("usage: check_period.py CONFIGURATION...")
        return 2

    # every mode of every configuration that reads
    runs = []
    unread = {}
    for path in paths:
        try:
            runs += [(path,) + run for run in sessions(Path(path))]
        except ConfigError as error:
            unread[path] = str(error)
    with ThreadPoolExecutor(WORKERS) as pool:
        results = list(pool.map(read_period, [run[3] for run in runs]))

    for path, error in unread.items():
        print(f"period: {path}  ERROR {error}")
    matched = 0
    for (path, name, expected, _), (period, error) in zip(runs, results):
        if period is None:
            print(f"period: {path} {name}  FAIL {error} (expected {expected:.3f} ns)")
        elif abs(period - expected) > TOLERANCE:
            print(f"period: {path} {name}  FAIL clk_core {period:.3f} ns, expected {expected:.3f} ns")
        else:
            matched += 1
            print(f"period: {path} {name}  clk_core {period:.3f} ns, expected {expected:.3f} ns")

    summary = f"period: {matched} of {len(runs)} modes match"
    if unread:
        summary += f", unread configurations: {len(unread)}"
    print(summary)
    return 0 if matched == len(runs) and not unread else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
