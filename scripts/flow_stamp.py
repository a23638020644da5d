#!/usr/bin/env python3
"""Write a stage stamp from the content of its inputs, touching it only when that content changed."""

import argparse
import hashlib
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp", type=pathlib.Path)
    parser.add_argument("inputs", nargs="*", type=pathlib.Path)
    parser.add_argument("--text", action="append", default=[],
                        help="a setting that is part of the stage's inputs")
    args = parser.parse_args()

    digest = hashlib.sha256()
    for text in args.text:
        digest.update(b"text\0" + text.encode() + b"\0")
    for path in args.inputs:
        if not path.is_file():
            sys.exit(f"flow_stamp: missing input {path}")
        digest.update(b"file\0" + str(path).encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())

    line = digest.hexdigest() + "\n"
    if args.stamp.is_file() and args.stamp.read_text() == line:
        return
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(line)
    print(f"flow_stamp: {args.stamp.name} changed")


if __name__ == "__main__":
    main()
