#!/usr/bin/env python3
"""Compares two GDS files record by record, leaving out the time stamps of the library and its cells.

    compare_gds.py [--rename FROM=TO ...] REFERENCE.gds CANDIDATE.gds

The instance names that the layout carries as property values may be renamed in the candidate first
(FROM replaced by TO), as the table macro's generate scope is. Exit status 0 when every other record
is equal, 1 on the first difference or an unreadable file.
"""
import sys

# BGNLIB and BGNSTR carry the modification and access times
TIMESTAMPED = {0x01, 0x05}
PROPVALUE = 0x2C


def records(path):
    with open(path, "rb") as stream:
        while True:
            head = stream.read(4)
            if not head:
                return
            if len(head) < 4:
                raise ValueError(f"{path}: truncated record header")
            length = int.from_bytes(head[:2], "big")
            if length < 4:
                raise ValueError(f"{path}: record of length {length}")
            body = stream.read(length - 4)
            if len(body) < length - 4:
                raise ValueError(f"{path}: truncated record")
            yield head[2], head[3], body
            if head[2] == 0x04:
                return


def main():
    arguments = sys.argv[1:]
    renames = []
    while len(arguments) > 2 and arguments[0] == "--rename" and "=" in arguments[1]:
        renames.append(arguments[1].encode().split(b"=", 1))
        arguments = arguments[2:]
    if len(arguments) != 2:
        sys.exit(__doc__)
    reference, candidate = arguments
    count = 0
    try:
        pairs = zip(records(reference), records(candidate), strict=True)
        for count, (left, right) in enumerate(pairs, 1):
            if left[0] != right[0] or left[1] != right[1]:
                print(f"compare_gds: record {count} differs in type: {left[0]:#04x} against {right[0]:#04x}")
                sys.exit(1)
            if left[0] == PROPVALUE and renames:
                value = right[2].rstrip(b"\0")
                for old, new in renames:
                    value = value.replace(old, new)
                if left[2].rstrip(b"\0") != value:
                    print(f"compare_gds: record {count} (property value) differs")
                    sys.exit(1)
            elif left[0] not in TIMESTAMPED and left[2] != right[2]:
                print(f"compare_gds: record {count} (type {left[0]:#04x}) differs")
                sys.exit(1)
    except (OSError, ValueError) as error:
        print(f"compare_gds: {error}")
        sys.exit(1)
    if count == 0:
        print("compare_gds: no records read")
        sys.exit(1)
    renamed = " and the renamed instance names" if renames else ""
    print(f"compare_gds: {count} records equal but for time stamps{renamed}")


if __name__ == "__main__":
    main()
