#!/usr/bin/env python3
"""Netlist with broken scan chains"""

import argparse
import re
import sys

CHAIN_LINE = re.compile(r'^chain (\d+): (\d+) flops, (\S+) to (\S+)$')


def tie(text, instance_name, pin, value):
    """Text with one pin of an instance tied to a constant, or None if the pin is not found"""
    instance = re.compile(r'(?:\\' + re.escape(instance_name) + r'|(?<![\w$\\])' + re.escape(instance_name)
                          + r')\s+\([^;]*;')
    found = instance.search(text)
    if not found or f'.{pin}(' not in found.group(0):
        return None
    statement = re.sub(r'\.' + re.escape(pin) + r'\([^)]*\)', f".{pin}(1'b{value})", found.group(0))
    return text[:found.start()] + statement + text[found.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--report', help='scan_chains.rpt of the same run')
    parser.add_argument('--chain', type=int, help='chain whose last flop has its SI tied low')
    parser.add_argument('--tie', nargs='*', default=[], metavar='INSTANCE/PIN=VALUE', help='more pins to tie')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    ties = []
    for entry in arguments.tie:
        target, _, value = entry.partition('=')
        instance_name, _, pin = target.rpartition('/')
        ties.append((instance_name, pin, value or '0', f'{pin} of {instance_name}'))

    # find the last flop of the chain, whose name the report gives with Tcl escapes
    if arguments.chain is not None:
        last = None
        with open(arguments.report) as handle:
            for line in handle:
                match = CHAIN_LINE.match(line.strip())
                if match and int(match.group(1)) == arguments.chain:
                    last = match.group(4).replace('\\', '')
        if last is None:
            print(f'break_chain: chain {arguments.chain} is not in {arguments.report}', file=sys.stderr)
            return 1
        ties.append((last, 'SI', '0', f'SI of {last}, the last flop of chain {arguments.chain},'))

    with open(arguments.netlist) as handle:
        text = handle.read()
    for instance_name, pin, value, description in ties:
        text = tie(text, instance_name, pin, value)
        if text is None:
            print(f'break_chain: {instance_name} with a {pin} pin is not in {arguments.netlist}', file=sys.stderr)
            return 1
        print(f'break_chain: {description} tied to {value} in {arguments.out}')
    with open(arguments.out, 'w') as handle:
        handle.write(text)
    return 0


if __name__ == '__main__':
    sys.exit(main())
