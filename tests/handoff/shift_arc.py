#!/usr/bin/env python3
# Prints a Liberty view with every value of one table of one arc moved: view, pin, timing type, table, shift in ns.
import re
import sys

view, pin, kind, table, shift = sys.argv[1:6]
with open(view) as channel:
    lines = channel.read().split('\n')


def moved(line):
    return re.sub(r'-?[0-9.]+(?:[eE][-+]?[0-9]+)?', lambda number: f'{float(number.group()) + float(shift):.5f}', line)


inside = False
group = []
depth = 0
shifted = 0
kept = []
for line in lines:
    match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
    if match:
        inside = match.group(1) == pin
    if inside and depth == 0 and re.match(r'\s*timing\s*\(\s*\)\s*\{', line):
        group = [line]
        depth = line.count('{') - line.count('}')
        continue
    if depth > 0:
        group.append(line)
        depth += line.count('{') - line.count('}')
        if depth == 0:
            if re.search(rf'timing_type\s*:\s*"?{kind}"?\s*;', '\n'.join(group)):
                in_table = False
                for index, text in enumerate(group):
                    if re.match(rf'\s*{table}\s*\(', text):
                        in_table = True
                        shifted += 1
                    elif in_table and '}' in text:
                        in_table = False
                    elif in_table and '"' in text:
                        group[index] = re.sub(r'"[^"]*"', lambda values: moved(values.group()), text)
            kept.extend(group)
        continue
    kept.append(line)

if shifted != 1:
    sys.exit(f'{shifted} {table} tables of {kind} arcs on pin {pin} in {view}, not one')
sys.stdout.write('\n'.join(kept))
print(f'{table} of the {kind} arc on {pin} moved by {shift} ns', file=sys.stderr)
