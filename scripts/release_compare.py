#!/usr/bin/env python3
"""Compare two builds' hand-off views file by file.

GDS streams are compared record by record with the modification and access dates of the library and structure
headers left out, SPEF files line by line without the *DATE line, and every other file byte for byte. A file
that differs fails unless a --may-differ pattern names it; a file found on one side only always fails.

Usage: release_compare.py OLD_FOLDER NEW_FOLDER [--may-differ GLOB ...]
       release_compare.py OLD.gds NEW.gds
"""
import argparse
import fnmatch
import pathlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def gds_records(path):
    """Yield (type, body) of every record; a truncated stream raises ValueError."""
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: truncated record header at byte {offset}")
        length, record_type = struct.unpack_from(">HB", data, offset)
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        yield record_type, data[offset + 2:offset + length]
        offset += length
        if record_type == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record")


def compare_gds(old, new):
    """Return (records, dated, differing) over both streams; a different count counts as differing."""
    records = dated = differing = 0
    old_iter, new_iter = gds_records(old), gds_records(new)
    while True:
        a = next(old_iter, None)
        b = next(new_iter, None)
        if a is None and b is None:
            return records, dated, differing
        if a is None or b is None:
            differing += 1 + sum(1 for _ in (new_iter if a is None else old_iter))
            return records, dated, differing
        records += 1
        if a[0] in (BGNLIB, BGNSTR) and b[0] == a[0]:
            # type and data type, then twelve 16-bit date fields
            if a[1][:2] != b[1][:2] or len(a[1]) != len(b[1]):
                differing += 1
            elif a[1] != b[1]:
                dated += 1
        elif a != b:
            differing += 1


def compare_spef(old, new):
    """Return the number of differing lines, without the *DATE line."""
    def lines(path):
        with open(path, "rb") as stream:
            return [line for line in stream if not line.startswith(b"*DATE ")]
    a, b = lines(old), lines(new)
    return sum(1 for x, y in zip(a, b) if x != y) + abs(len(a) - len(b))


def compare_file(old, new):
    """Return (same, text) for one pair of files."""
    suffix = old.suffix.lower()
    if suffix == ".gds":
        records, dated, differing = compare_gds(old, new)
        text = f"{records} records, {dated} header dates differ, {differing} other records differ"
        return differing == 0, text
    if suffix == ".spef":
        differing = compare_spef(old, new)
        return differing == 0, f"{differing} lines differ besides *DATE"
    same = old.read_bytes() == new.read_bytes()
    return same, "same bytes" if same else "bytes differ"


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old", type=pathlib.Path)
    parser.add_argument("new", type=pathlib.Path)
    parser.add_argument("--may-differ", action="append", default=[], metavar="GLOB",
                        help="relative path pattern of a file that is allowed to differ")
    args = parser.parse_args(argv)

    if args.old.is_file() and args.new.is_file():
        pairs = [(args.old.name, args.old, args.new)]
    elif args.old.is_dir() and args.new.is_dir():
        old_files = {p.relative_to(args.old).as_posix() for p in args.old.rglob("*") if p.is_file()}
        new_files = {p.relative_to(args.new).as_posix() for p in args.new.rglob("*") if p.is_file()}
        if not old_files and not new_files:
            print("FAIL  both folders are empty")
            return 1
        pairs = [(name, args.old / name, args.new / name) for name in sorted(old_files | new_files)]
    else:
        print(f"FAIL  {args.old} and {args.new} must both be files or both be folders")
        return 1

    failed = 0
    for name, old, new in pairs:
        if not old.exists() or not new.exists():
            print(f"FAIL  {name}: only in {'the new' if not old.exists() else 'the old'} build")
            failed += 1
            continue
        try:
            same, text = compare_file(old, new)
        except (ValueError, OSError) as error:
            print(f"FAIL  {name}: {error}")
            failed += 1
            continue
        allowed = any(fnmatch.fnmatch(name, pattern) for pattern in args.may_differ)
        if same:
            print(f"same  {name}: {text}")
        elif allowed:
            print(f"diff  {name}: {text} (allowed)")
        else:
            print(f"FAIL  {name}: {text}")
            failed += 1
    print(f"{len(pairs)} files compared, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
