#!/usr/bin/env python3
"""Copy a netlist with one scan flop's SCD moved to the Q net of another flop."""
import argparse
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_sdfrbpq?_\d)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--flop", type=int, default=None, help="index among the scan flops, default the middle one")
    args = parser.parse_args()

    text = pathlib.Path(args.source).read_text()
    flops = []
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        if "SCD" in pins and "Q" in pins:
            flops.append((match, pins))
    if len(flops) < 3:
        sys.exit(f"break chain: {len(flops)} scan flops in {args.source}")

    index = len(flops) // 2 if args.flop is None else args.flop
    victim, victim_pins = flops[index]
    # The donor is the next flop that does not already feed the victim
    for offset in range(1, len(flops)):
        donor, donor_pins = flops[(index + offset) % len(flops)]
        if donor_pins["Q"] not in (victim_pins["SCD"], victim_pins["Q"]):
            break
    else:
        sys.exit("break chain: no other flop to take the scan data from")

    block = victim.group(0)
    replacement = f".SCD({donor_pins['Q']})"
    broken = re.sub(r"\.SCD\(\s*" + re.escape(victim_pins["SCD"]) + r"\s*\)", lambda _: replacement, block, count=1)
    if broken == block:
        sys.exit("break chain: SCD connection not rewritten")
    pathlib.Path(args.target).write_text(text[:victim.start()] + broken + text[victim.end():])
    print(f"broken: {victim.group(2).strip()} SCD {victim_pins['SCD'].strip()} -> {donor_pins['Q'].strip()} "
          f"(Q of {donor.group(2).strip()})")


if __name__ == "__main__":
    main()
