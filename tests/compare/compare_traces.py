import argparse
import sys


# Once scan_en has been high in test mode, the registers hold what the shift clocks gave them: scan data in the
# netlist, and in the RTL, which has no chains, whatever each register loads when its clock runs free. Outputs
# carry no function then, so they are left out until rst_n next falls.
def read_trace(path):
    lines = []
    skipped = 0
    shifted = False
    with open(path) as handle:
        for line in handle.read().splitlines():
            fields = line.split()
            if len(fields) > 2 and fields[1] == "in":
                rst_n, test_mode, scan_en = fields[2], fields[14], fields[15]
                if test_mode == "1" and scan_en == "1":
                    shifted = True
                if rst_n == "0":
                    shifted = False
            elif shifted:
                skipped += 1
                continue
            lines.append(line)
    return lines, skipped


def main():
    parser = argparse.ArgumentParser(description="compare the port traces of two designs under one bench run")
    parser.add_argument("run")
    parser.add_argument("base")
    parser.add_argument("current")
    arguments = parser.parse_args()

    base, base_skipped = read_trace(arguments.base)
    current, current_skipped = read_trace(arguments.current)
    if not base or not current:
        print(f"TRACE FAIL {arguments.run}: an empty trace ({len(base)} and {len(current)} lines)")
        sys.exit(1)

    for index, (old, new) in enumerate(zip(base, current)):
        if old != new:
            print(f"TRACE FAIL {arguments.run}: line {index + 1} differs")
            print(f"  base    {old}")
            print(f"  current {new}")
            sys.exit(1)
    if len(base) != len(current):
        print(f"TRACE FAIL {arguments.run}: {len(base)} lines against {len(current)}")
        sys.exit(1)
    note = f", {base_skipped} and {current_skipped} output lines left out after scan shifts" if base_skipped or current_skipped else ""
    print(f"TRACE PASS {arguments.run}: {len(base)} lines equal, last at {base[-1].split()[0]} ps{note}")


if __name__ == "__main__":
    main()
