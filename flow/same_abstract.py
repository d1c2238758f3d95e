#!/usr/bin/env python3
"""Compare two abstract LEFs of one block, taking their pins in any order."""
import argparse
import re
import sys


def parts(path):
    text = open(path).read()
    blocks = {}
    for match in re.finditer(r'^  PIN (\S+)\n.*?^  END \1\n', text, re.M | re.S):
        blocks[match.group(1)] = match.group(0)
    rest = re.sub(r'^  PIN (\S+)\n.*?^  END \1\n', '', text, flags=re.M | re.S)
    if not blocks:
        sys.exit(f'{path}: no pins')
    return blocks, rest


def differences(first, second):
    pins_a, rest_a = parts(first)
    pins_b, rest_b = parts(second)
    found = []
    for name in sorted(set(pins_a) | set(pins_b)):
        if pins_a.get(name) != pins_b.get(name):
            found.append(f'pin {name}')
    if rest_a != rest_b:
        found.append('outline, obstructions or header')
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('first')
    parser.add_argument('second')
    parser.add_argument('--expect-failure', action='store_true', help='the two must differ')
    args = parser.parse_args()
    found = differences(args.first, args.second)
    if args.expect_failure:
        if not found:
            sys.exit(f'{args.second}: equal to {args.first}, where a difference was expected')
        print(f'{args.second}: differs as expected ({found[0]})')
        return
    if found:
        sys.exit(f'{args.second} differs from {args.first}: ' + ', '.join(found[:10]))
    print(f'{args.second}: the same abstract as {args.first}, {len(parts(args.first)[0])} pins')


if __name__ == '__main__':
    main()
