import argparse
import hashlib
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("key")
parser.add_argument("--settings", action="append", default=[], nargs=2, metavar=("FILE", "SECTION"),
                    help="hash FILE from its start to the end of the section headed '# SECTION'")
parser.add_argument("--value", action="append", default=[], help="a setting given on the command line")
parser.add_argument("inputs", nargs="*")
args = parser.parse_intermixed_args()

digest = hashlib.sha256()
for path in args.inputs:
    if not os.path.isfile(path):
        sys.exit(f"stage input {path} is missing")
    digest.update(path.encode() + b"\0")
    with open(path, "rb") as handle:
        digest.update(handle.read())

header = re.compile(r"^# ([A-Z][A-Z0-9 ]+)$")
for path, section in args.settings:
    with open(path) as handle:
        lines = handle.read().splitlines()
    kept = []
    inside = False
    found = False
    for line in lines:
        match = header.match(line)
        if match and inside and match.group(1) != section:
            break
        if match and match.group(1) == section:
            inside = found = True
        kept.append(line)
    if not found:
        sys.exit(f"{path} has no section '# {section}'")
    digest.update(path.encode() + b"\0" + "\n".join(kept).encode())

for value in args.value:
    digest.update(b"value\0" + value.encode())

# The key keeps its date while the inputs' content stays the same, so make skips the stage
key = digest.hexdigest() + "\n"
old = None
if os.path.exists(args.key):
    with open(args.key) as handle:
        old = handle.read()
if old != key:
    os.makedirs(os.path.dirname(args.key) or ".", exist_ok=True)
    with open(args.key, "w") as handle:
        handle.write(key)
