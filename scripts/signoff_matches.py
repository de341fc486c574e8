#!/usr/bin/env python3
"""Fail unless a sign-off folder's report was made on the given databases.

The own measurements on a final database read sign-off's parasitics and current files from its folder. A sign-off run
that stops before its checks (SIGNOFF ERROR) leaves the previous run's files in place, and those belong to another
layout: read with them, the measurements warn of unknown pins and still print figures. Each database named here must
be among the report's inputs, with the report's SHA-256 equal to the file's.

Usage: signoff_matches.py SIGNOFF_FOLDER DATABASE...
"""
import hashlib
import json
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def fail(text):
    print(f"FAIL signoff_matches: {text}")
    return 1


def main(argv):
    if len(argv) < 3:
        return fail("usage: signoff_matches.py SIGNOFF_FOLDER DATABASE...")
    report = os.path.join(argv[1], "report.json")
    if not os.path.isfile(report):
        return fail(f"{report} is missing")
    try:
        with open(report) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        return fail(f"{report} cannot be read: {error}")
    inputs = data.get("inputs") if isinstance(data, dict) else None
    if not isinstance(inputs, dict) or not inputs:
        return fail(f"{report} has no inputs section")
    # the report names its inputs relative to the project's root, where make runs
    known = {os.path.realpath(name): digest for name, digest in inputs.items()}
    for database in argv[2:]:
        if not os.path.isfile(database):
            return fail(f"{database} is missing")
        digest = known.get(os.path.realpath(database))
        if digest is None:
            return fail(f"the sign-off run in {argv[1]} did not read {database}")
        if digest != sha256(database):
            return fail(f"the sign-off run in {argv[1]} read another {database} (SHA-256 {digest[:12]})")
    print(f"PASS signoff_matches: {argv[1]} was made on {' '.join(argv[2:])}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
