#!/usr/bin/env python3
"""Judge a scan shift trace against the chain lengths the flow wrote."""
import argparse
import pathlib
import re
import sys


def read_trace(path):
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines:
        raise ValueError("empty trace")
    header = re.fullmatch(r"chains (\d+) cycles (\d+) seed (-?\d+)", lines[0])
    if not header:
        raise ValueError(f"bad header {lines[0]!r}")
    chains, cycles = int(header.group(1)), int(header.group(2))
    if lines[-1] != f"end {cycles}":
        raise ValueError(f"trace stops after {len(lines) - 1} lines, before the end marker")
    shifted, observed = [], []
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split()
        if len(fields) != 2 or len(fields[0]) != chains or len(fields[1]) != chains \
                or not re.fullmatch(r"[01]+", fields[0]) or not re.fullmatch(r"[01xzXZ]+", fields[1]):
            raise ValueError(f"line {number} not understood: {line!r}")
        # %b prints the highest chain first
        shifted.append(fields[0][::-1])
        observed.append(fields[1][::-1].lower())
    if len(shifted) != cycles:
        raise ValueError(f"{len(shifted)} cycles traced, {cycles} announced")
    return chains, shifted, observed


def delay_found(shifted, observed, chain, margin):
    """Smallest delay at which the output repeats the input for the rest of the run."""
    cycles = len(shifted)
    for delay in range(cycles - margin + 1):
        if all(observed[cycle][chain] == shifted[cycle - delay][chain] for cycle in range(delay, cycles)):
            return delay
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("trace")
    parser.add_argument("expected", help="chain index and length a line, as the flow writes them")
    parser.add_argument("--label", default="scan")
    parser.add_argument("--margin", type=int, default=64, help="fewest compared bits for a found delay")
    args = parser.parse_args()

    try:
        chains, shifted, observed = read_trace(args.trace)
    except (OSError, ValueError) as error:
        print(f"SCAN FAIL {args.label}: trace {args.trace}: {error}")
        return 1
    expected = {}
    for line in pathlib.Path(args.expected).read_text().split("\n"):
        if line.strip():
            chain, length = map(int, line.split())
            expected[chain] = length
    if sorted(expected) != list(range(chains)):
        print(f"SCAN FAIL {args.label}: {len(expected)} chains expected, {chains} traced")
        return 1

    failures = 0
    for chain in range(chains):
        length = expected[chain]
        cycles = len(shifted)
        compared = cycles - length
        if compared < args.margin:
            print(f"SCAN FAIL {args.label}: chain {chain}: only {compared} bits leave a chain of {length}")
            failures += 1
            continue
        unknown = [cycle for cycle in range(length, cycles) if observed[cycle][chain] not in "01"]
        wrong = [cycle for cycle in range(length, cycles)
                 if observed[cycle][chain] in "01" and observed[cycle][chain] != shifted[cycle - length][chain]]
        found = delay_found(shifted, observed, chain, args.margin)
        found_text = "no delay fits" if found is None else f"delay found {found}"
        if not unknown and not wrong and found == length:
            print(f"SCAN PASS {args.label}: chain {chain}: length {length}, {compared} bits out intact, {found_text}")
            continue
        failures += 1
        first = min(unknown + wrong)
        print(f"SCAN FAIL {args.label}: chain {chain}: length {length} in the chain file, {found_text}; "
              f"{len(unknown)} X or Z and {len(wrong)} wrong bits of {compared}, first at cycle {first}")

    total = chains - failures
    print(f"SCAN {'PASS' if not failures else 'FAIL'} {args.label}: {total} of {chains} chains shift their pattern")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
