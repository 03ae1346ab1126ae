# ---------------------------------------------------------------------------
# marker_count.py    Markers per rule in a KLayout report database
# ---------------------------------------------------------------------------
"""Prints the markers of each rule in a .lyrdb file and exits 1 if any.

python3 scripts/marker_count.py REPORT.lyrdb
"""

import collections
import sys
import xml.etree.ElementTree as ElementTree


def main():
    report = sys.argv[1]
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"markers: cannot read {report}: {error}")
        return 2

    categories = root.find("categories")
    rules = [] if categories is None else [rule.findtext("name") for rule in categories.iter("category")]
    if not rules:
        print(f"markers: {report} holds no rule, so the deck did not run")
        return 2
    counts = collections.Counter()
    for item in root.iter("item"):
        counts[item.findtext("category", "").strip("'")] += 1

    print(f"markers: {len(rules)} rules read from {report}")
    for rule, count in sorted(counts.items()):
        print(f"markers: {rule:24s} {count}")
    print(f"markers: {sum(counts.values())} in all")
    return 1 if counts else 0


if __name__ == "__main__":
    sys.exit(main())
