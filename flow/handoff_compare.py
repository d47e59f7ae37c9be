#!/usr/bin/env python3
"""Port slacks of the hand-off model at the top against the flat sign-off timing"""

import argparse
import sys
from pathlib import Path

# The flat timing takes back the derate on the clock path that the reference
# pin shares with the port's register, which a model arc cannot do. Allow 10%
# of the reference arrival for that, and 0.05 ns for the difference between
# the timer that writes the models and the sign-off command's.
INSERTION_SHARE = 0.10
FLOOR_NS = 0.05

CHECKS = {"setup": "input setup", "hold": "input hold", "output setup": "output setup", "output hold": "output hold"}


class CompareError(Exception):
    pass


def read_flat(path):
    slacks = {}
    references = {}
    clocks = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "reference":
            if len(fields) != 4:
                raise CompareError(f"{path}:{number}: reference row of {len(fields)} fields")
            references[fields[1]] = float(fields[3])
        elif fields[0] == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
            if "-clock" not in fields or not fields[-1].startswith("ports:"):
                raise CompareError(f"{path}:{number}: port delay row without a clock or port")
            clock = fields[fields.index("-clock") + 1].removeprefix("clocks:")
            port = fields[-1].removeprefix("ports:")
            if clocks.setdefault(port, clock) != clock:
                raise CompareError(f"{path}:{number}: {port} has delays on {clocks[port]} and {clock}")
        elif fields[0] == "slack" and fields[2] in CHECKS:
            if len(fields) < 7:
                raise CompareError(f"{path}:{number}: slack row of {len(fields)} fields")
            check = CHECKS[fields[2]]
            port = fields[6] if check.startswith("input") else fields[5]
            key = (port, check)
            slacks[key] = min(slacks.get(key, float("inf")), float(fields[4]))
    if not references:
        raise CompareError(f"{path} has no reference rows")
    return slacks, references, clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="port slacks from the top-level session")
    parser.add_argument("--flat", required=True, help="the sign-off command's sta.tsv of the same corner")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        for path in (args.model, args.flat):
            if not Path(path).is_file():
                raise CompareError(f"{path} is missing")
        flat, references, port_clocks = read_flat(args.flat)
        rows = []
        for number, line in enumerate(Path(args.model).read_text().splitlines(), 1):
            fields = line.split("\t")
            if len(fields) != 3 or fields[1] not in CHECKS.values():
                raise CompareError(f"{args.model}:{number}: cannot read '{line}'")
            rows.append((fields[0], fields[1], float(fields[2])))
        if not rows:
            raise CompareError(f"{args.model} holds no port slacks")
    except (CompareError, ValueError) as error:
        print(f"compare: FAILED, {error}", file=sys.stderr)
        return 1

    lines = [f"# Port slacks at corner {args.corner} in mode {args.mode}: {args.model} against {args.flat}",
             "# port\tcheck\tmodel_ns\tflat_ns\tdifference_ns\ttolerance_ns\tverdict"]
    compared = mismatched = 0
    missing = []
    worst = 0.0
    for port, check, slack in rows:
        if port not in port_clocks:
            print(f"compare: FAILED, the flat timing sets no delay on port {port}", file=sys.stderr)
            return 1
        clock = port_clocks[port]
        if clock not in references:
            print(f"compare: FAILED, no reference arrival of {clock} in {args.flat}", file=sys.stderr)
            return 1
        tolerance = INSERTION_SHARE * references[clock] + FLOOR_NS
        if (port, check) not in flat:
            if check.endswith("setup"):
                print(f"compare: FAILED, the flat timing has no {check} path at {port}", file=sys.stderr)
                return 1
            missing.append(f"{port} {check}")
            lines.append(f"{port}\t{check}\t{slack:.4f}\t\t\t{tolerance:.4f}\tnot compared")
            continue
        difference = slack - flat[(port, check)]
        verdict = "match" if abs(difference) <= tolerance else "MISMATCH"
        compared += 1
        worst = max(worst, abs(difference))
        if verdict != "match":
            mismatched += 1
            print(f"compare: MISMATCH {port} {check}: model {slack:.4f} ns, flat {flat[(port, check)]:.4f} ns, "
                  f"tolerance {tolerance:.4f} ns")
        lines.append(f"{port}\t{check}\t{slack:.4f}\t{flat[(port, check)]:.4f}\t{difference:+.4f}\t"
                     f"{tolerance:.4f}\t{verdict}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    for item in missing:
        print(f"compare: not compared, no flat path from the port as an endpoint's worst: {item}")
    summary = (f"{compared} port checks compared at corner {args.corner} in mode {args.mode}, "
               f"{mismatched} beyond tolerance, "
               f"largest difference {worst:.4f} ns, {len(missing)} not compared")
    if mismatched:
        print(f"compare: FAILED, {summary}", file=sys.stderr)
        return 1
    print(f"compare: passed, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
