#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

CHAIN_COUNT = 16
BENCH_TOP = "scan_flush_tb"
COMPARED_BITS = 256  # bits behind the longest chain that must come out intact


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        header = re.match(r"chain (\d+) clock (\S+) length (\d+) in (\S+) out (\S+)$", line)
        if header:
            chains.append({"index": int(header.group(1)), "clock": header.group(2), "length": int(header.group(3)),
                           "in": header.group(4), "out": header.group(5), "flops": []})
        elif line.strip():
            if not chains:
                raise ValueError(f"{path}: a flop before the first chain")
            chains[-1]["flops"].append(line.strip())
    return chains


def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


# A chain of n flops shows the bit driven before edge k after edge k + n - 1, inverted when n is odd
# because every link leaves from QN.
def measure(driven, observed):
    for length in range(1, len(observed) - COMPARED_BITS + 2):
        tail = observed[length - 1:]
        head = driven[:len(tail)]
        if tail == head:
            return length, False
        if tail == invert(head):
            return length, True
    return None, None


def main():
    parser = argparse.ArgumentParser(description="Shifts random bits through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list that the stitching wrote")
    parser.add_argument("--models", required=True, nargs="+", help="cell and macro models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulate", required=True, help="command that runs FILES.f TOP LOG [+PLUSARGS]")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    failures = []
    for path in [args.netlist, args.chains, args.bench, *args.models]:
        if not Path(path).is_file():
            print(f"FAIL missing {path}")
            return 1

    # CHAIN LIST
    try:
        chains = read_chains(args.chains)
    except ValueError as error:
        print(f"FAIL {error}")
        return 1
    if len(chains) != CHAIN_COUNT:
        failures.append(f"{len(chains)} chains listed, {CHAIN_COUNT} expected")
    for position, chain in enumerate(chains):
        if chain["index"] != position or chain["in"] != f"scan_in[{position}]" or chain["out"] != f"scan_out[{position}]":
            failures.append(f"chain {chain['index']} is listed out of order or on other ports")
        if len(chain["flops"]) != chain["length"]:
            failures.append(f"chain {chain['index']} lists {len(chain['flops'])} flops under length {chain['length']}")
    if not chains:
        print("FAIL no chain listed")
        return 1

    # SIMULATION
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    cycles = 2 * max(chain["length"] for chain in chains) + COMPARED_BITS
    files = work / "files.f"
    files.write_text("".join(f"{Path(path).resolve()}\n" for path in [*args.models, args.netlist, args.bench]))
    log = work / "sim.log"
    log.unlink(missing_ok=True)
    result = subprocess.run([*args.simulate.split(), str(files), BENCH_TOP, str(log), f"+cycles={cycles}"])
    text = log.read_text() if log.is_file() else ""
    if result.returncode != 0 or f"SCAN SHIFT DONE {cycles}" not in text:
        print(f"FAIL simulation ended with {result.returncode} before the last shift; see {log}")
        for line in text.splitlines()[-10:]:
            print(f"  {line}")
        return 1

    streams = {}
    for line in text.splitlines():
        match = re.match(r"SCAN CHAIN (\d+) (IN|OUT) (\S+)$", line)
        if match:
            streams[(int(match.group(1)), match.group(2))] = match.group(3)

    # CHAINS
    shifted = 0
    for chain in chains:
        index = chain["index"]
        driven = streams.get((index, "IN"))
        observed = streams.get((index, "OUT"))
        if driven is None or observed is None:
            failures.append(f"chain {index}: the bench printed no stream")
            print(f"FIGURE scan_chain_{index}_length 0")
            continue
        length, inverted = measure(driven, observed)
        expected_inverted = chain["length"] % 2 == 1
        print(f"FIGURE scan_chain_{index}_length {length or 0}")
        if length is None:
            unknown = sum(observed[chain["length"] - 1:].count(c) for c in "xz")
            failures.append(f"chain {index}: the pattern never comes out intact ({unknown} unknown bits after "
                            f"{chain['length']} shifts)")
        elif length != chain["length"]:
            failures.append(f"chain {index}: {length} flops shift, {chain['length']} listed")
        elif inverted != expected_inverted:
            failures.append(f"chain {index}: output {'inverted' if inverted else 'true'}, "
                            f"{'inverted' if expected_inverted else 'true'} expected from {length} QN links")
        else:
            shifted += length

    print(f"FIGURE scan_chains {len(chains)}")
    print(f"FIGURE scan_flops_shifted {shifted}")
    print(f"FIGURE scan_shift_cycles {cycles}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"scan flush passed: {len(chains)} chains, {shifted} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
