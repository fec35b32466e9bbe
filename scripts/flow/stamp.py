#!/usr/bin/env python3
"""Write a digest of a stage's inputs, touching the file only when the digest changes."""
import argparse
import hashlib
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("out")
parser.add_argument("inputs", nargs="*")
parser.add_argument("--text", action="append", default=[])
args = parser.parse_intermixed_args()

digest = hashlib.sha1()
for text in args.text:
    digest.update(b"text\0" + text.encode() + b"\0")
for name in args.inputs:
    path = pathlib.Path(name)
    if not path.is_file():
        sys.exit(f"stamp: missing input {name}")
    digest.update(b"file\0" + name.encode() + b"\0" + path.read_bytes())

out = pathlib.Path(args.out)
line = digest.hexdigest() + "\n"
if not out.is_file() or out.read_text() != line:
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(line)
    print(f"stamp: {out.name} changed")
