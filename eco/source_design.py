# ---------------------------------------------------------------------------
# source_design.py    design.json of the patched source copy
# ---------------------------------------------------------------------------
"""Writes design.json for a patched copy of rtl/, model/ and tb/.

python3 eco/source_design.py design.json COPY [PERIOD [PLUSARGS...]]
        [--files FILE_LIST] [--macros NAME...] [--seconds LIMIT] > COPY/design.json

PERIOD, in ns, replaces the period and target of the first clock. Each
PLUSARGS replaces the bench run whose plusargs it begins with, or else
adds a run. FILE_LIST, the copy's own rtl/files.f, replaces the design's
files, the names after --macros replace its macros, and LIMIT replaces
the time limit of each bench run, in seconds.
"""

import json
import sys

COPIED = ("rtl/", "model/", "tb/")


def moved(path, copy):
    return f"{copy}/{path}" if path.startswith(COPIED) else path


def options(arguments):
    plain, files, macros, seconds = [], None, None, None
    while arguments:
        argument = arguments.pop(0)
        if argument == "--files":
            files = arguments.pop(0)
        elif argument == "--seconds":
            seconds = int(arguments.pop(0))
        elif argument == "--macros":
            macros = []
            while arguments and not arguments[0].startswith(("+", "--")):
                macros.append(arguments.pop(0))
        else:
            plain.append(argument)
    return plain, files, macros, seconds


def main():
    arguments, file_list, macros, seconds = options(sys.argv[1:])
    design_file, copy = arguments[0], arguments[1].rstrip("/")
    with open(design_file) as handle:
        design = json.load(handle)

    design["files"] = [moved(path, copy) for path in design["files"]]
    design["bench"]["files"] = [moved(path, copy) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"], copy)
    if file_list:
        with open(file_list) as handle:
            design["files"] = [moved(line.strip(), copy) for line in handle if line.strip()]
    if macros:
        design["macros"] = macros
    if seconds:
        design["bench"]["seconds"] = seconds
    if len(arguments) > 2:
        period = float(arguments[2])
        design["clocks"][0]["period_ns"] = period
        design["clocks"][0]["target_ns"] = period
    runs = design["bench"]["plusargs"]
    for extra in arguments[3:]:
        matches = [i for i, run in enumerate(runs) if extra.startswith(run + " ")]
        if matches:
            runs[matches[0]] = extra
        else:
            runs.append(extra)

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
