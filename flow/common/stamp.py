#!/usr/bin/env python3
"""Rewrite a stage's stamp only when the content of its inputs changes."""

import argparse
import hashlib
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp", type=pathlib.Path)
    parser.add_argument("inputs", nargs="*", type=pathlib.Path)
    parser.add_argument("--text", action="append", default=[],
                        help="a setting that counts as an input")
    args = parser.parse_intermixed_args()

    digest = hashlib.sha256()
    for text in args.text:
        digest.update(b"text\0" + text.encode() + b"\0")
    for path in args.inputs:
        if not path.is_file():
            sys.exit(f"stamp: input {path} is missing")
        digest.update(b"file\0" + path.name.encode() + b"\0")
        with path.open("rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
    line = digest.hexdigest() + "\n"

    if args.stamp.is_file() and args.stamp.read_text() == line:
        return
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(line)
    print(f"stamp: {args.stamp.name} changed")


if __name__ == "__main__":
    main()
