#!/usr/bin/env python3
"""Summarize the shift power window: activity of each chain's registers, the macros' pins and the clocks."""
import argparse
import re
import statistics
import sys


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in open(path):
        match = pattern.match(line.strip())
        if not match:
            continue
        name = match.group(1).replace('\\[', '[').replace('\\]', ']').replace('\\$', '$')
        activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_chains(path):
    chains = []
    for line in open(path):
        if line.startswith('chain '):
            fields = line.split()
            chains.append({'chain': int(fields[1]), 'group': int(fields[3]), 'registers': []})
        elif line.startswith('  ') and chains:
            chains[-1]['registers'].append(line.strip().replace('\\[', '[').replace('\\]', ']'))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('activity')
    parser.add_argument('scan_description')
    parser.add_argument('--shift-rate-hz', type=float, default=25e6, help='shifts a second of each group')
    parser.add_argument('--low', type=float, default=0.35, help='lowest mean transitions a shift of a chain')
    parser.add_argument('--high', type=float, default=0.65, help='highest mean transitions a shift of a chain')
    args = parser.parse_args()

    activity = read_activity(args.activity)
    chains = read_chains(args.scan_description)
    if not activity or not chains:
        print('MISS  no activity or no chains read')
        return 1

    misses = 0
    print(f'{"chain":>5} {"group":>5} {"registers":>9} {"mean":>6} {"lowest":>6} {"highest":>7}')
    all_rates = []
    for chain in chains:
        rates = []
        for register in chain['registers']:
            key = register + '.Q'
            if key not in activity:
                print(f'MISS  chain {chain["chain"]}: no activity for {key}')
                misses += 1
                continue
            rates.append(activity[key][0] / args.shift_rate_hz)
        if not rates:
            misses += 1
            continue
        all_rates += rates
        mean = statistics.mean(rates)
        print(f'{chain["chain"]:5d} {chain["group"]:5d} {len(rates):9d} {mean:6.3f} {min(rates):6.3f} {max(rates):7.3f}')
        if not args.low <= mean <= args.high:
            print(f'MISS  chain {chain["chain"]}: {mean:.3f} transitions a shift')
            misses += 1
    quiet = sum(1 for rate in all_rates if rate == 0)
    print(f'registers {len(all_rates)}, mean {statistics.mean(all_rates):.3f} transitions a shift, {quiet} without one')

    # macros: no access while shifting, clocks still running
    macro_pins = {}
    for name, (rate, high) in activity.items():
        match = re.match(r'^(.*u_macro)\.([AB]_(?:BIST_)?(?:MEN|CLK))$', name)
        if match:
            macro_pins.setdefault(match.group(1), {})[match.group(2)] = (rate, high)
    accessed = [macro for macro, pins in macro_pins.items()
                if any(pin.endswith('MEN') and (rate > 0 or high > 0) for pin, (rate, high) in pins.items())]
    clocked = [macro for macro, pins in macro_pins.items()
               if any(pin.endswith('CLK') and rate > 0 for pin, (rate, high) in pins.items())]
    print(f'macros {len(macro_pins)}, enabled in the window {len(accessed)}, clocked {len(clocked)}')
    for macro in accessed:
        print(f'MISS  {macro} is enabled while shifting')
        misses += 1

    for port in ['clk', 'pclk', 'scan_clk', 'scan_en', 'test_mode']:
        if port in activity:
            rate, high = activity[port]
            print(f'port {port}: {rate:.4g} transitions/s, high {high:.3f}')
    print('SHIFT ACTIVITY ' + ('PASS' if misses == 0 else f'FAIL ({misses} misses)'))
    return 0 if misses == 0 else 1


if __name__ == '__main__':
    sys.exit(main())
