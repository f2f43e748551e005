#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_chains.py : chain lengths from the stitched chain list
# ---------------------------------------------------------------------------
import argparse
import sys

CHAINS = 8


def read_chains(path):
    chains = {}
    with open(path) as listing:
        next(listing)
        for line in listing:
            if not line.strip():
                continue
            chain, position, instance = line.split()
            chains.setdefault(int(chain), []).append((int(position), instance))
    return chains


def main():
    parser = argparse.ArgumentParser(description="Print simulator plusargs with the length of each scan chain.")
    parser.add_argument("chain_list", help="scan_chains.txt written by the stitch")
    args = parser.parse_args()

    chains = read_chains(args.chain_list)
    if sorted(chains) != list(range(CHAINS)):
        sys.exit(f"{args.chain_list}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")

    # Positions must run from 0 without a gap, so that the count is the length
    seen = set()
    for chain, flops in sorted(chains.items()):
        positions = sorted(position for position, _ in flops)
        if positions != list(range(len(flops))):
            sys.exit(f"{args.chain_list}: chain {chain} has positions missing or repeated")
        for _, instance in flops:
            if instance in seen:
                sys.exit(f"{args.chain_list}: {instance} is listed twice")
            seen.add(instance)

    print(" ".join(f"+chain_length{chain}={len(flops)}" for chain, flops in sorted(chains.items())))


if __name__ == "__main__":
    main()
