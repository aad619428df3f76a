#!/usr/bin/env python3
"""SHA-256 of a GDS stream without the dates of its library and structures.

Two layouts written at different times differ only in the date fields of
their BGNLIB and BGNSTR records. This digest hashes every record's header
and body, with the bodies of those two records left out, so that two
files with the same digest hold the same library, structures and shapes.
Prints one line a file: digest, records read, date records left out.
"""
import hashlib
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def digest(path):
    with open(path, 'rb') as stream:
        data = stream.read()
    hasher = hashlib.sha256()
    records = 0
    dated = 0
    offset = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f'{path}: truncated record header at byte {offset}')
        length = int.from_bytes(data[offset:offset + 2], 'big')
        if length == 0 and ended:
            break  # padding after ENDLIB
        if length < 4 or offset + length > len(data):
            raise ValueError(f'{path}: bad record length {length} at byte {offset}')
        kind = data[offset + 2]
        body = data[offset + 4:offset + length]
        if kind in (BGNLIB, BGNSTR):
            body = b''
            dated += 1
        hasher.update(data[offset:offset + 4])
        hasher.update(body)
        records += 1
        if kind == ENDLIB:
            ended = True
        offset += length
    if not ended:
        raise ValueError(f'{path}: no ENDLIB record')
    return hasher.hexdigest(), records, dated


def main():
    if len(sys.argv) < 2:
        sys.exit('usage: gds_digest.py FILE.gds [FILE.gds ...]')
    digests = set()
    for path in sys.argv[1:]:
        value, records, dated = digest(path)
        digests.add(value)
        print(f'{value}  {path}  {records} records, {dated} dates left out')
    if len(sys.argv) > 2 and len(digests) > 1:
        sys.exit('FAIL: the files differ beyond their dates')


if __name__ == '__main__':
    main()
