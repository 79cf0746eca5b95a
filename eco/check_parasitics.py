#!/usr/bin/env python3
# Parasitics of a signed-off database
import argparse
import hashlib
import json
import os
import sys


def fail(message):
    print(f"check_parasitics: error: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="folder of the sign-off run")
    parser.add_argument("database")
    parser.add_argument("corners", nargs="+")
    args = parser.parse_args()

    # Read the run's inputs
    report = os.path.join(args.run, "report.json")
    if not os.path.isfile(report):
        fail(f"{report} is missing")
    with open(report) as handle:
        inputs = json.load(handle).get("inputs", {})
    layouts = {path: digest for path, digest in inputs.items() if path.endswith(".odb")}
    if not layouts:
        fail(f"{report} names no database")

    # Match the database by content, wherever it lay
    digest = hashlib.sha256()
    with open(args.database, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            digest.update(block)
    if digest.hexdigest() not in layouts.values():
        fail(f"the run in {args.run} read {', '.join(layouts)}, not {args.database}")

    # Find a parasitics file for each corner
    for corner in args.corners:
        spef = os.path.join(args.run, "parasitics", f"{corner}.spef")
        if not os.path.isfile(spef) or os.path.getsize(spef) == 0:
            fail(f"{spef} is missing or empty")
    print(f"check_parasitics: {args.run} extracted {args.database} at {' '.join(args.corners)}")


if __name__ == "__main__":
    main()
