#!/usr/bin/env python3
"""Content digests of finished databases: the DEF as written, and the GDS
with the modification and access times of the library and of every
structure set to zero."""
import argparse
import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05


def gds_digest(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        data = stream.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f'{path}: record header cut off at byte {position}')
        length, record = struct.unpack('>HB', data[position:position + 3])
        if length < 4 or position + length > len(data):
            raise ValueError(f'{path}: bad record length {length} at byte {position}')
        body = data[position:position + length]
        if record in (BGNLIB, BGNSTR):
            body = body[:4] + bytes(length - 4)
        digest.update(body)
        position += length
        if record == 0x04:
            break
    return digest.hexdigest()


def def_digest(path):
    with open(path, 'rb') as stream:
        return hashlib.sha256(stream.read()).hexdigest()


def digests(entries, kinds):
    lines = []
    for name, folder in entries:
        if 'def' in kinds:
            lines.append(f'{name} def {def_digest(folder + "/6_finish.def")}')
        if 'gds' in kinds:
            lines.append(f'{name} gds {gds_digest(folder + "/6_finish.gds")}')
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('command', choices=['write', 'check'])
    parser.add_argument('--record', required=True)
    parser.add_argument('--kinds', default='def,gds', help='def, gds or both')
    parser.add_argument('databases', nargs='+',
                        help='NAME=FOLDER, the folder holding 6_finish.def and 6_finish.gds; '
                             'NAME=FOLDER:RECORDED checks the folder against the digests recorded under RECORDED')
    args = parser.parse_args()
    kinds = args.kinds.split(',')
    entries = []
    recorded_as = {}
    for item in args.databases:
        name, folder = item.split('=', 1)
        if ':' in folder:
            folder, recorded_name = folder.split(':', 1)
            recorded_as[name] = recorded_name
        entries.append((name, folder))
    lines = digests(entries, kinds)

    if args.command == 'write':
        with open(args.record, 'w') as stream:
            stream.write('# written by scripts/db_digest.py write\n')
            stream.write('\n'.join(lines) + '\n')
        print('\n'.join(lines))
        return 0

    recorded = {}
    with open(args.record) as stream:
        for line in stream:
            if line.strip() and not line.startswith('#'):
                name, kind, value = line.split()
                recorded[(name, kind)] = value
    status = 0
    for line in lines:
        name, kind, value = line.split()
        expected = recorded.get((recorded_as.get(name, name), kind))
        if expected is None:
            print(f'fail {name} {kind}: no recorded digest')
            status = 1
        elif expected != value:
            print(f'fail {name} {kind}: digest {value[:16]} differs from the recorded {expected[:16]}')
            status = 1
        else:
            print(f'pass {name} {kind}: {value[:16]} as recorded for {recorded_as.get(name, name)}')
    return status


if __name__ == '__main__':
    sys.exit(main())
