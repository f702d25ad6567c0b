#!/usr/bin/env python3
"""Copy an activity file with every register of one chain held still."""
import sys

activity, description, chain, output = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]

registers = set()
current = None
for line in open(description):
    if line.startswith('chain '):
        current = int(line.split()[1])
    elif line.startswith('  ') and current == chain:
        name = line.strip().replace('\\[', '[').replace('\\]', ']')
        registers.add(name.replace('[', '\\[').replace(']', '\\]').replace('$', '\\$') + '.Q')

held = 0
with open(output, 'w') as broken:
    for line in open(activity):
        for register in registers:
            if line.startswith(f'set "::so::activity({register})"'):
                line = f'set "::so::activity({register})" {{0 0}}\n'
                held += 1
                break
        broken.write(line)
print(f'{held} registers of chain {chain} held still')
