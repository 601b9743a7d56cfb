#!/usr/bin/env python3

import argparse
import random
import sys

# A match must hold over at least this many bits after the first arrival.
WINDOW = 128


def read_expected(path):
    expected = {}
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 4 or not all(field.isdigit() for field in fields):
                sys.exit(f"{path}: cannot read the line '{line.rstrip()}'")
            expected[int(fields[0])] = int(fields[1])
    if not expected or sorted(expected) != list(range(len(expected))):
        sys.exit(f"{path}: chains are not numbered 0 to N-1")
    return expected


def cycles_for(expected):
    return 2 * max(expected.values()) + 2 * WINDOW


def write_stimulus(args):
    expected = read_expected(args.chains)
    cycles = cycles_for(expected)
    generator = random.Random(args.seed)
    digits = (len(expected) + 3) // 4
    with open(args.out, "w") as out:
        for _ in range(cycles):
            out.write(f"{generator.getrandbits(len(expected)):0{digits}x}\n")
    print(cycles)


def read_words(path, chains, cycles, base):
    with open(path) as lines:
        words = [line.strip().lower() for line in lines if line.strip()]
    if len(words) != cycles:
        sys.exit(f"{path}: {len(words)} words, expected {cycles}")
    bits = []
    for word in words:
        if base == 16:
            word = bin(int(word, 16))[2:].zfill(chains)
        if len(word) != chains or any(digit not in "01xz" for digit in word):
            sys.exit(f"{path}: cannot read the word '{word}'")
        bits.append([(word[-1 - chain] == "1", word[-1 - chain] in "01") for chain in range(chains)])
    return bits


def stream(bits, chain):
    """One chain's bits as integers, bit t being cycle t, with a mask of known bits."""
    value = 0
    known = 0
    for cycle, word in enumerate(bits):
        bit, is_known = word[chain]
        value |= int(bit) << cycle
        known |= int(is_known) << cycle
    return value, known


def measure(stimulus, response, cycles):
    """Length L such that the output after edge t is the input of edge t-L+1,
    inverted once for each flop. Returns (length, inverted) or None."""
    applied, _ = stimulus
    seen, known = response
    for length in range(1, cycles - WINDOW + 1):
        first = length - 1
        span = cycles - first
        mask = ((1 << span) - 1) << first
        shifted = (applied << first) & mask
        if known & mask != mask:
            continue
        for inverted in (length % 2 == 1, length % 2 == 0):
            expected = shifted ^ mask if inverted else shifted
            if (seen & mask) == expected:
                return length, inverted != (length % 2 == 1)
    return None


def write_list(args):
    """The scan stage's chain list, from a chain description."""
    chains = {}
    current = None
    with open(args.description) as lines:
        for line in lines:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain":
                if len(fields) != 12 or not fields[1].isdigit() or fields[6::2] != ["length", "lockups", "polarity"] \
                        or not fields[7].isdigit() or not fields[9].isdigit():
                    sys.exit(f"{args.description}: cannot read the chain line '{line.rstrip()}'")
                header = dict(zip(fields[2::2], fields[3::2]))
                current = int(fields[1])
                chains[current] = {"length": int(header["length"]), "lockups": int(header["lockups"]),
                                   "flops": 0, "level_flops": 0, "latches": 0}
            elif current is None or len(fields) != 7:
                sys.exit(f"{args.description}: cannot read the element line '{line.rstrip()}'")
            elif fields[1] == "flop":
                chains[current]["flops"] += 1
                chains[current]["level_flops"] += "/" not in fields[2]
            elif fields[1] == "lockup":
                chains[current]["latches"] += 1
    if not chains or sorted(chains) != list(range(len(chains))):
        sys.exit(f"{args.description}: chains are not numbered 0 to N-1")
    for chain, counts in sorted(chains.items()):
        if counts["flops"] != counts["length"] or counts["latches"] != counts["lockups"]:
            sys.exit(f"{args.description}: chain {chain} lists {counts['flops']} flops and {counts['latches']} "
                     f"lockup latches under a header of {counts['length']} and {counts['lockups']}")
    with open(args.out, "w") as out:
        out.write("# chain length flops lockups\n")
        for chain, counts in sorted(chains.items()):
            out.write(f"{chain} {counts['length']} {counts['level_flops']} {counts['lockups']}\n")
    print(f"{args.out}: {len(chains)} chains from {args.description}")


def check(args):
    expected = read_expected(args.chains)
    cycles = cycles_for(expected)
    chains = len(expected)
    stimulus = read_words(args.stimulus, chains, cycles, 16)
    response = read_words(args.response, chains, cycles, 2)

    passed = 0
    failed = 0
    measured_lengths = []
    for chain in range(chains):
        result = measure(stream(stimulus, chain), stream(response, chain), cycles)
        if result is None:
            verdict = "broken: the pattern never arrives"
        elif result[1]:
            verdict = f"wrong polarity at {result[0]} flops"
        elif result[0] != expected[chain]:
            verdict = f"wrong length: {result[0]} flops"
        else:
            verdict = "ok"
        if verdict == "ok":
            passed += 1
            measured_lengths.append(result[0])
        else:
            failed += 1
        print(f"chain {chain:2d}: expected {expected[chain]}, {verdict}")

    label = f"{args.level}: {chains} chains"
    if measured_lengths:
        label += f", lengths {min(measured_lengths)} to {max(measured_lengths)}"
    print(f"{passed} passed, {failed} failed")
    if failed:
        print(f"shift FAIL {label}, {failed} wrong or broken")
        return 1
    print(f"shift PASS {label}, {cycles} shift cycles")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    stimulus = commands.add_parser("stimulus")
    stimulus.add_argument("chains")
    stimulus.add_argument("out")
    stimulus.add_argument("--seed", type=int, default=1)
    checking = commands.add_parser("check")
    checking.add_argument("level")
    checking.add_argument("chains")
    checking.add_argument("stimulus")
    checking.add_argument("response")
    listing = commands.add_parser("list")
    listing.add_argument("description")
    listing.add_argument("out")
    args = parser.parse_args()
    if args.command == "list":
        write_list(args)
        return 0
    if args.command == "stimulus":
        write_stimulus(args)
        return 0
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
