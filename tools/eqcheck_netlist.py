#!/usr/bin/env python3
"""Copy of a gate netlist for eqcheck: outputs that the RTL lacks become wires, and cells without
connections (taps, fill) are dropped."""
import argparse
import re
import sys


def strip_outputs(text, top, outputs):
    header = re.search(r'\bmodule\s+\\?' + re.escape(top) + r'\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;', text, re.S)
    if not header:
        sys.exit(f'eqcheck_netlist: no module {top}')
    body_end = text.find('endmodule', header.end())
    ports = header.group(2)
    body = text[header.end():body_end]
    for name in outputs:
        if re.search(r'\boutput\b[^;,]*?\b' + re.escape(name) + r'\b', ports):
            sys.exit(f'eqcheck_netlist: {top} has ANSI ports; {name} is not removed')
        names = [entry.strip() for entry in ports.split(',')]
        if name not in names:
            sys.exit(f'eqcheck_netlist: {top} has no port {name}')
        names.remove(name)
        ports = ',\n    '.join(names)
        body, count = re.subn(r'(^|\n)(\s*)output(\s[^;]*?\b' + re.escape(name) + r'\s*;)', r'\1\2wire\3', body)
        if count != 1:
            sys.exit(f'eqcheck_netlist: {count} output declarations of {name}')
    start = text[:header.start(2)]
    return start + ports + text[header.end(2):header.end()] + body + text[body_end:]


def drop_cells(text, patterns):
    dropped = 0
    for pattern in patterns:
        regex = re.compile(r'^\s*' + pattern.replace('*', r'\S*') + r'\s+\S+\s*\(\s*\)\s*;\s*\n', re.M)
        text, count = regex.subn('', text)
        dropped += count
    return text, dropped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--top', required=True)
    parser.add_argument('--remove-output', action='append', default=[])
    parser.add_argument('--drop-cells', action='append', default=['TAPCELL*', 'FILLER*', 'DECAP*'])
    parser.add_argument('netlist')
    parser.add_argument('copy')
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    text = strip_outputs(text, args.top, args.remove_output)
    text, dropped = drop_cells(text, args.drop_cells)
    with open(args.copy, 'w') as copy:
        copy.write(text)
    print(f'{args.copy}: {len(args.remove_output)} outputs made wires, {dropped} unconnected cells dropped')


if __name__ == '__main__':
    main()
