# ---------------------------------------------------------------------------
# release_digests.py    Layout digests against a release run
# ---------------------------------------------------------------------------
"""Compares the final DEF and the filled GDS of earlier releases with the
digests that their release run recorded, and exits 1 on any difference.

python3 scripts/release_digests.py RECORD RESULTS
python3 scripts/release_digests.py --print FILE...

A DEF is compared by its SHA-256. The GDS writer stamps the time of writing
into the library and every cell header, so a GDS is compared by the SHA-256
of its records with those dates set to zero.
"""

import hashlib
import os
import struct
import sys

DATED_RECORDS = (0x0102, 0x0502)


def gds_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    records = 0
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        record = data[position:position + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        position += length
        records += 1
        if kind == 0x0400:
            ended = True
            break
    if not ended:
        raise ValueError(f"{path}: no end of library after {records} records")
    return digest.hexdigest()


def file_digest(path):
    if path.endswith(".gds"):
        return "gds", gds_digest(path)
    with open(path, "rb") as handle:
        return "sha256", hashlib.sha256(handle.read()).hexdigest()


def read_record(path):
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 3:
                raise ValueError(f"{path}:{number}: expected kind, file and digest")
            entries.append(fields)
    if not entries:
        raise ValueError(f"{path}: no digests")
    return entries


def main(arguments):
    if len(arguments) >= 2 and arguments[0] == "--print":
        for path in arguments[1:]:
            kind, value = file_digest(path)
            print(f"{kind:7s} {path} {value}")
        return 0
    if len(arguments) != 2:
        print(__doc__)
        return 2
    record, results = arguments
    try:
        entries = read_record(record)
    except (OSError, ValueError) as error:
        print(f"digests: {error}")
        return 2
    differ = 0
    for kind, name, expected in entries:
        path = os.path.join(results, name)
        try:
            found_kind, found = file_digest(path)
        except (OSError, ValueError) as error:
            print(f"digests: {name} unreadable: {error}")
            differ += 1
            continue
        if found_kind != kind or found != expected:
            print(f"digests: {name} DIFFERS ({found_kind} {found}, recorded {kind} {expected})")
            differ += 1
        else:
            print(f"digests: {name} equal ({kind} {found[:16]})")
    print(f"digests: {len(entries) - differ} of {len(entries)} equal to {record}")
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
