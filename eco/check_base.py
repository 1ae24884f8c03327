#!/usr/bin/env python3
"""Holds the rebuilt base to its reference: check_base.py BASE.def REFERENCE.., with the tools' version lines on
standard input as 'KEY LINE'. Stops with a message that names what differs."""
import hashlib
import sys

reference = {}
for path in sys.argv[2:]:
    for line in open(path):
        if line.strip() and not line.startswith("#"):
            key, _, value = line.strip().partition(" ")
            reference[key] = value
found = {}
for line in sys.stdin:
    if line.strip():
        key, _, value = line.strip().partition(" ")
        found[key] = value
digest = hashlib.sha256()
with open(sys.argv[1], "rb") as file:
    for block in iter(lambda: file.read(1 << 20), b""):
        digest.update(block)
found["def_sha256"] = digest.hexdigest()

differences = [f"{key}: reference '{value}', rebuilt '{found.get(key, 'missing')}'"
               for key, value in reference.items() if found.get(key) != value]
differences += [f"{key}: not in the reference" for key in found if key not in reference]
if differences:
    sys.exit("the rebuilt base differs from its reference:\n  " + "\n  ".join(differences))
print(f"base: {sys.argv[1]} and {len(reference) - 1} tool versions equal the reference")
