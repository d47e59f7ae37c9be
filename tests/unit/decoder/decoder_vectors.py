"""Decoder unit test vectors from the reference model"""

import argparse
import re
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
import organza_model as om

FLAG_LOAD = 1
FLAG_ZERO = 2
FLAG_LAST = 4
FLAG_TRAFFIC = 8

HEADER_WORDS = 4


def read_order(path, name):
    """Row-group order table named name in a SystemVerilog source, as [row][position]."""
    text = Path(path).read_text()
    match = re.search(name + r"\s*=\s*\{([^}]*)\}", text)
    if not match:
        raise SystemExit(f"no {name} table in {path}")
    entries = [int(value) for value in re.findall(r"3'd(\d)", match.group(1))]
    if len(entries) != 32 or any(sorted(entries[8 * r:8 * r + 8]) != list(range(8)) for r in range(4)):
        raise SystemExit(f"{name} in {path} is not a permutation per block row")
    return [entries[8 * r:8 * r + 8] for r in range(4)]


def read_delay(path):
    match = re.search(r"WRITE_DELAY\s*=\s*(\d+)", Path(path).read_text())
    if not match:
        raise SystemExit(f"no WRITE_DELAY in {path}")
    return int(match.group(1))


def group_words(row, group):
    return [8 * column + (group + shift) % 8 for column, shift in om.circulants(row)]


def schedule(order, delay, iterations):
    """Stall cycles at each block row, and cycles from the start strobe to the sampled done strobe.

    A read and a write are counted in the cycle their address reaches the
    macro. A row group starts at least 8 cycles after the previous one, and
    only once every word it reads has been written back.
    """
    written = {}
    previous = None
    stalls = []
    for _ in range(iterations):
        for row in range(4):
            stalls.append(0)
            for group in order[row]:
                words = group_words(row, group)
                earliest = 0 if previous is None else previous + 8
                begin = max([earliest] + [written.get(word, -1) + 1 for word in words])
                stalls[-1] += begin - earliest
                previous = begin
                for index, word in enumerate(words):
                    written[word] = begin + index + delay
    # start, first read two cycles later, last write, then finished and done
    cycles = 2 + previous + 7 + delay + 2
    return stalls, cycles


def noisy_codeword(rng, sigma, scale):
    bits = om.encode(rng.integers(0, 2, om.PAYLOAD_BITS))
    symbols = 1.0 - 2.0 * bits
    received = symbols + rng.normal(0.0, sigma, bits.size)
    return np.clip(np.round(received * scale), -31, 31).astype(np.int64)


def cases(rng):
    """(flags, channel or None) for each decoder run, in order."""
    uniform = rng.integers(-127, 128, om.FRAME_BITS)
    ties = rng.integers(-2, 3, om.FRAME_BITS)
    extreme = rng.choice(np.array([-127, -126, 126, 127]), om.FRAME_BITS)
    return [
        (FLAG_LOAD | FLAG_ZERO | FLAG_LAST | FLAG_TRAFFIC, uniform),
        (FLAG_LAST, None),
        (FLAG_LOAD | FLAG_ZERO, noisy_codeword(rng, 0.9, 8.0)),
        (FLAG_ZERO | FLAG_LAST, None),
        (FLAG_LOAD | FLAG_ZERO | FLAG_LAST | FLAG_TRAFFIC, ties),
        (FLAG_LOAD | FLAG_ZERO | FLAG_LAST, extreme),
        (0, None),
        (FLAG_LOAD | FLAG_ZERO | FLAG_LAST | FLAG_TRAFFIC, noisy_codeword(rng, 0.6, 10.0)),
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--iterations", type=int, default=2)
    parser.add_argument("--order-file", default=str(ROOT / "rtl" / "ldpc_decoder.sv"))
    parser.add_argument("--order-name", default="ROW_GROUP_ORDER")
    parser.add_argument("--stall-every-change", action="store_true",
                        help="fail unless the order stalls at every block-row change")
    parser.add_argument("output")
    args = parser.parse_args()

    order = read_order(args.order_file, args.order_name)
    delay = read_delay(ROOT / "rtl" / "ldpc_decoder.sv")
    by_row, cycles = schedule(order, delay, args.iterations)
    stalls = sum(by_row)
    print(f"order {args.order_name}: {stalls} stall cycles, {cycles} cycles a run, "
          f"stalls by block row {by_row}", flush=True)
    sweep = " ".join(f"{other}:{sum(schedule(order, other, args.iterations)[0])}" for other in range(10, 25))
    print(f"order {args.order_name}: stall cycles by write delay {sweep}", flush=True)
    if args.stall_every_change and not all(by_row[1:]):
        raise SystemExit(f"{args.order_name} leaves a block-row change without a stall")

    rng = np.random.default_rng(args.seed)
    words = []
    app = np.zeros(om.FRAME_BITS, dtype=np.int64)
    base = app
    total = 0
    runs = cases(rng)
    for number, (flags, channel) in enumerate(runs):
        if flags & FLAG_LOAD:
            app = np.asarray(channel, dtype=np.int64)
        if flags & FLAG_ZERO:
            base = app.copy()
            total = args.iterations
        else:
            total += args.iterations
        result = om.decode(base, total)
        expected = result.app[-1]
        unsatisfied = result.unsatisfied[-1] if flags & FLAG_LAST else 0
        words += [flags, unsatisfied, stalls, cycles]
        words += [int(value) & 0xFF for value in app]
        words += [int(value) & 0xFF for value in expected]
        print(f"run {number}: flags {flags:x}, {total} iterations from the last zero start, "
              f"{unsatisfied} unsatisfied", flush=True)
        app = expected

    with open(args.output, "w") as handle:
        handle.write(f"{len(runs):08x}\n")
        for word in words:
            handle.write(f"{word:08x}\n")


if __name__ == "__main__":
    main()
