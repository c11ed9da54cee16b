#!/usr/bin/env python3
"""Own misses against signoff/pending

Each FAIL line of an own check's summary must have a row PREFIX/KEY in the
pending list, and each such row must still fail. KEY is the text before the
figures of the FAIL line, with spaces as dashes (func-slow-clk/register-skew).
"""

import argparse
import re
import sys


def failure_keys(summary):
    keys = []
    for line in summary:
        match = re.match(r"^FAIL (\S+(?: \S+)*?): (\D+?)(?: [-+]?\d.*)?$", line.strip())
        if match:
            where = match.group(1).replace(" ", "-")
            what = match.group(2).strip().replace(" ", "-")
            keys.append(f"{where}/{what}")
        elif line.startswith("FAIL ") and not line.startswith("FAIL,"):
            raise ValueError(f"unparsed FAIL line: {line.strip()}")
    return keys


def pending_keys(pending, prefix):
    keys = []
    for line in pending:
        if line.startswith(prefix + "/"):
            fields = line.split(None, 1)
            if len(fields) < 2 or not fields[1].strip():
                raise ValueError(f"pending row without a reason: {line.strip()}")
            keys.append(fields[0][len(prefix) + 1:])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summary", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--prefix", required=True)
    args = parser.parse_args()

    try:
        with open(args.summary) as handle:
            failed = failure_keys(handle)
        with open(args.pending) as handle:
            listed = pending_keys(handle, args.prefix)
    except (OSError, ValueError) as error:
        print(f"own pending: FAIL, {error}")
        return 1

    status = 0
    for key in failed:
        if key in listed:
            print(f"own pending: {args.prefix}/{key} fails and is listed")
        else:
            print(f"own pending: FAIL, {args.prefix}/{key} fails and is not listed")
            status = 1
    for key in listed:
        if key not in failed:
            print(f"own pending: FAIL, {args.prefix}/{key} is listed but no longer fails: remove the row")
            status = 1
    print(f"own pending: {'PASS' if status == 0 else 'FAIL'}, {len(failed)} failing, {len(listed)} listed")
    return status


if __name__ == "__main__":
    sys.exit(main())
