#!/usr/bin/env python3
"""Spare cells still free in a layout, by row of the spare grid and by role: a spare is free
while every input is on its cluster's tie and its output drives nothing."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--sites', required=True, help='the taps stage report of the spare sites')
    args = parser.parse_args()

    text = open(args.def_file).read()
    nets = {}
    net_text = text[text.index('\nNETS '):text.index('\nEND NETS')]
    for m in re.finditer(r'^\s*- (\S+)((?:\s*\( \S+ \S+ \))*)', net_text, re.M):
        for inst, pin in re.findall(r'\( (\S+) (\S+) \)', m.group(2)):
            nets.setdefault(inst, {})[pin] = (m.group(1), len(re.findall(r'\( \S+ \S+ \)', m.group(2))))

    rows = {}
    for line in open(args.sites):
        fields = line.split()
        if len(fields) == 6 and fields[0].isdigit():
            rows[int(fields[0])] = (int(fields[2]), fields[5])

    roles = ['nand2', 'nor2', 'inv', 'a21oi', 'o21ai', 'mux2', 'buffer', 'flop']
    outputs = {'nand2': 'Y', 'nor2': 'Y', 'inv': 'Y', 'a21oi': 'Y', 'o21ai': 'Y', 'mux2': 'X', 'buffer': 'X', 'flop': 'Q'}
    free = {}
    used = []
    for cluster, (row, domain) in sorted(rows.items()):
        prefix = f'spare_grid.cluster\\[{cluster}\\].'
        ties = {net for pin, (net, _) in nets.get(prefix + 'tie', {}).items()}
        for role in roles:
            pins = nets.get(prefix + role, {})
            inputs_tied = all(net in ties for pin, (net, _) in pins.items() if pin not in (outputs[role], 'CLK'))
            output = pins.get(outputs[role])
            open_output = output is None or output[1] == 1
            key = (row, domain)
            if inputs_tied and open_output:
                free.setdefault(key, {}).setdefault(role, 0)
                free[key][role] += 1
            else:
                free.setdefault(key, {}).setdefault(role, 0)
                used.append(f'{cluster} {role}')

    print('grid row  band      clusters  ' + '  '.join(f'{role:>6}' for role in roles))
    for (row, domain) in sorted(free):
        clusters = sum(1 for value in rows.values() if value == (row, domain))
        print(f'{row:<8}  {domain:<8}  {clusters:>8}  ' + '  '.join(f'{free[(row, domain)][role]:>6}' for role in roles))
    print('used: ' + (', '.join(used) if used else 'none'))


if __name__ == '__main__':
    main()
