#!/usr/bin/env python3
# Digests of a released layout

"""Checks the files of a rebuilt release against the digests recorded for it, or prints them. A DEF or netlist
is digested as it is. A GDS stream is digested with the dates of its library and structure headers set to zero,
since the layout writer stamps every header with the time of writing, so two builds of one layout differ only
there. The digest file has one line a file: name, kind (sha256 or gds) and digest.
"""

import argparse
import hashlib
import pathlib
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502


def digest(path):
    hasher = hashlib.sha256()
    records = 0
    with open(path, "rb") as stream:
        while True:
            header = stream.read(4)
            if not header:
                break
            if len(header) < 4:
                raise ValueError(f"{path}: cut off in a record header")
            length, kind = struct.unpack(">HH", header)
            if length < 4:
                raise ValueError(f"{path}: record of length {length}")
            body = stream.read(length - 4)
            if kind in (BGNLIB, BGNSTR):
                body = bytes(len(body))
            hasher.update(header)
            hasher.update(body)
            records += 1
    return hasher.hexdigest(), records


def file_digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def kind_digest(path, kind):
    if kind == "gds":
        return digest(path)[0]
    return file_digest(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the rebuilt release")
    parser.add_argument("--check", help="digest file to check the folder against")
    parser.add_argument("--write", help="digest file to write for the folder")
    parser.add_argument("--files", nargs="*", default=["final.def", "final.gds"])
    args = parser.parse_args()
    folder = pathlib.Path(args.dir)

    if args.write:
        with open(args.write, "w") as stream:
            for name in args.files:
                kind = "gds" if name.endswith(".gds") else "sha256"
                stream.write(f"{name} {kind} {kind_digest(folder / name, kind)}\n")
        print(f"release_digests: wrote {args.write}")
        return 0

    failures = 0
    checked = 0
    with open(args.check) as stream:
        for line in stream:
            if not line.strip() or line.startswith("#"):
                continue
            name, kind, expected = line.split()
            path = folder / name
            if not path.exists():
                print(f"release_digests: {name} is missing")
                failures += 1
                continue
            found = kind_digest(path, kind)
            state = "equal" if found == expected else "DIFFERENT"
            print(f"release_digests: {name} ({kind}) {state}, {found}")
            failures += found != expected
            checked += 1
    if checked == 0:
        print("release_digests: no digest was checked")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
