#!/usr/bin/env python3
"""Joins the touched nets' new wiring, routed in a session of their own, to the patched DEF in
which every other net keeps its wires."""

import argparse
import re
import sys


def sections(text):
    start = text.index('\nNETS ')
    end = text.index('\nEND NETS')
    return start, end


def net_blocks(text):
    start, end = sections(text)
    body = text[start:end]
    header_end = body.index('\n', 1) + 1
    blocks = {}
    order = []
    for match in re.finditer(r'^    - (\S+).*?;\s*$', body[header_end:], re.M | re.S):
        blocks[match.group(1)] = match.group(0)
        order.append(match.group(1))
    return body[:header_end], blocks, order


def components(text):
    return text[text.index('\nCOMPONENTS '):text.index('\nEND COMPONENTS')]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--patched', required=True)
    parser.add_argument('--routed', required=True)
    parser.add_argument('--touched', required=True)
    parser.add_argument('--start', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    patched = open(args.patched).read()
    routed = open(args.routed).read()
    start = open(args.start).read()
    touched = [line.split()[0] for line in open(args.touched) if line.split()[1] != 'removed']

    # the base layers: every cell as it stands in release 1.2, in both sessions
    if components(patched) != components(start) or components(routed) != components(start):
        sys.exit('the components differ from the start layout')

    header, blocks, order = net_blocks(patched)
    _, routed_blocks, _ = net_blocks(routed)
    for name in touched:
        if name not in blocks or name not in routed_blocks:
            sys.exit(f'touched net {name} is missing')
        old_pins = re.findall(r'\( \S+ \S+ \)', blocks[name].split('+')[0])
        new_pins = re.findall(r'\( \S+ \S+ \)', routed_blocks[name].split('+')[0])
        if sorted(old_pins) != sorted(new_pins):
            sys.exit(f'touched net {name} has other pins after routing')
        if '+ ROUTED' in blocks[name]:
            sys.exit(f'touched net {name} still has its old wires')
        if '+ ROUTED' not in routed_blocks[name] and len(new_pins) > 1:
            sys.exit(f'touched net {name} was not routed')
        blocks[name] = routed_blocks[name]

    # held nets must come out of the patched DEF as they went in
    for name in order:
        if name not in touched and name in routed_blocks and '+ ROUTED' in routed_blocks[name]:
            sys.exit(f'held net {name} was routed in the touched nets session')

    net_start, net_end = sections(patched)
    body = header + ''.join(blocks[name] + '\n' for name in order)
    with open(args.out, 'w') as out:
        out.write(patched[:net_start] + body.rstrip('\n') + patched[net_end:])
    print(f'{len(touched)} touched nets joined to {len(order) - len(touched)} held nets')


if __name__ == '__main__':
    main()
