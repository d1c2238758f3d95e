#!/usr/bin/env python3
"""Replace the NETS entries of the named nets in one DEF by those of another."""
import argparse
import re
import sys


def net_entries(text):
    start = re.search(r'^NETS \d+ ;$', text, re.M)
    end = text.index('\nEND NETS', start.end())
    body = text[start.end():end]
    entries = {}
    for match in re.finditer(r'^    - (\S+)( .*?;)$', body, re.M | re.S):
        entries[match.group(1)] = (start.end() + match.start(), start.end() + match.end())
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('base', help='DEF whose nets are replaced')
    parser.add_argument('routed', help='DEF that holds the new wiring')
    parser.add_argument('nets', help='file of net names, one a line')
    parser.add_argument('output')
    args = parser.parse_args()

    base = open(args.base).read()
    routed = open(args.routed).read()
    names = [line.strip() for line in open(args.nets) if line.strip()]
    base_entries = net_entries(base)
    routed_entries = net_entries(routed)

    replacements = []
    for name in names:
        key = name.replace('[', r'\[').replace(']', r'\]') if name not in base_entries else name
        if key not in base_entries or key not in routed_entries:
            sys.exit(f'splice: net {name} is missing from a DEF')
        start, end = base_entries[key]
        new = routed[slice(*routed_entries[key])]
        pins = re.findall(r'\( \S+ \S+ \)', new.split('+')[0])
        if len(pins) > 1 and 'ROUTED' not in new:
            sys.exit(f'splice: net {name} has no wiring in {args.routed}')
        replacements.append((start, end, new))

    out = []
    position = 0
    for start, end, new in sorted(replacements):
        out.append(base[position:start])
        out.append(new)
        position = end
    out.append(base[position:])
    open(args.output, 'w').write(''.join(out))
    print(f'splice: {len(replacements)} nets rewired')


if __name__ == '__main__':
    main()
