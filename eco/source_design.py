# ---------------------------------------------------------------------------
# source_design.py    design.json of the patched source copy
# ---------------------------------------------------------------------------
"""Writes design.json for a patched copy of rtl/, model/ and tb/.

python3 eco/source_design.py design.json COPY [PERIOD [PLUSARGS...]] > COPY/design.json

PERIOD, in ns, replaces the period and target of the first clock. Each
PLUSARGS replaces the bench run whose plusargs it begins with, or else
adds a run.
"""

import json
import sys

COPIED = ("rtl/", "model/", "tb/")


def moved(path, copy):
    return f"{copy}/{path}" if path.startswith(COPIED) else path


def main():
    design_file, copy = sys.argv[1], sys.argv[2].rstrip("/")
    with open(design_file) as handle:
        design = json.load(handle)

    design["files"] = [moved(path, copy) for path in design["files"]]
    design["bench"]["files"] = [moved(path, copy) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"], copy)
    if len(sys.argv) > 3:
        period = float(sys.argv[3])
        design["clocks"][0]["period_ns"] = period
        design["clocks"][0]["target_ns"] = period
    runs = design["bench"]["plusargs"]
    for extra in sys.argv[4:]:
        matches = [i for i, run in enumerate(runs) if extra.startswith(run + " ")]
        if matches:
            runs[matches[0]] = extra
        else:
            runs.append(extra)

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
