"""Gain estimator vectors from the reference model"""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

import organza_model as model  # noqa: E402

LOAD = 0
UPDATE_DESIRED = 1
UPDATE_INTERFERER = 2

CORR_LIMIT = (1 << 25) - 1
ENERGY_LIMIT = (1 << 23) - 1


def gain_word(gain):
    return (gain[0] & 0xFF) | ((gain[1] & 0xFF) << 8)


def random_gain(rng):
    return (rng.randint(-128, 127), rng.randint(-128, 127))


def lane_sums(rng, energy_total):
    """Split an energy total over two lanes and draw numerators around it."""
    energy0 = rng.randint(0, energy_total)
    energy1 = energy_total - energy0
    sums = []
    for energy in (energy0, energy1):
        style = rng.random()
        if style < 0.3:
            limit = CORR_LIMIT
        elif style < 0.8:
            limit = max(1, 2 * max(energy, 1))
        else:
            limit = max(1, max(energy, 1) // 4)
        sums.append((rng.randint(-limit, limit), rng.randint(-limit, limit), energy))
    return sums


def edge_cases():
    """Sums at the energy threshold, at saturation and at the extremes."""
    cases = []
    for energy in (4095, 4096, 4097, 0, 1, ENERGY_LIMIT):
        for numerator in (0, 1, -1, energy * 2, -energy * 2, energy * 127 // 64, energy * 2 + 1):
            half = energy // 2
            numerator = max(-CORR_LIMIT, min(CORR_LIMIT, numerator))
            cases.append([(numerator // 2, -numerator // 2, half), (numerator - numerator // 2,
                                                                      -numerator + numerator // 2,
                                                                      energy - half)])
    cases.append([(CORR_LIMIT, -CORR_LIMIT, 4096), (CORR_LIMIT, -CORR_LIMIT, 0)])
    cases.append([(-CORR_LIMIT, CORR_LIMIT, ENERGY_LIMIT), (-CORR_LIMIT, CORR_LIMIT, ENERGY_LIMIT)])
    cases.append([(-CORR_LIMIT - 1, CORR_LIMIT, 2048), (-CORR_LIMIT - 1, -CORR_LIMIT - 1, 2048)])
    # exact multiples where truncation matters
    for q in (1, 63, 64, 127, 128):
        energy = 64 * 100
        cases.append([(q * 100, -q * 100 - 1, energy), (0, 0, 0)])
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=400)
    parser.add_argument("output")
    args = parser.parse_args()
    rng = random.Random(args.seed)

    gains = {UPDATE_DESIRED: model.RESET_SEED, UPDATE_INTERFERER: model.RESET_SEED}
    lines = []

    def record(operation, seeds, sums):
        fields = [operation, seeds]
        for lane in sums:
            fields += [lane[0] & ((1 << 26) - 1), lane[1] & ((1 << 26) - 1), lane[2]]
        fields += [gain_word(gains[UPDATE_DESIRED]), gain_word(gains[UPDATE_INTERFERER]),
                   model.isi_coefficient(gains[UPDATE_DESIRED]), model.isi_coefficient(gains[UPDATE_INTERFERER])]
        lines.append(" ".join(f"{value:x}" for value in fields))

    def load(seed_desired, seed_interferer):
        gains[UPDATE_DESIRED] = seed_desired
        gains[UPDATE_INTERFERER] = seed_interferer
        record(LOAD, gain_word(seed_desired) | (gain_word(seed_interferer) << 16), [(0, 0, 0), (0, 0, 0)])

    def update(operation, sums):
        total = tuple(sums[0][k] + sums[1][k] for k in range(3))
        gains[operation] = model.divide_gain(total, gains[operation])
        record(operation, 0, sums)

    load((-128, -128), (127, -128))
    load((0, 0), (-1, 1))
    for index, sums in enumerate(edge_cases()):
        update(UPDATE_DESIRED if index % 2 == 0 else UPDATE_INTERFERER, sums)
    for _ in range(args.count):
        choice = rng.random()
        if choice < 0.1:
            load(random_gain(rng), random_gain(rng))
        else:
            energy = rng.choice([rng.randint(0, 8191), rng.randint(0, 2 * ENERGY_LIMIT // 2),
                                 rng.randint(4096, 400000)])
            update(UPDATE_DESIRED if rng.random() < 0.5 else UPDATE_INTERFERER, lane_sums(rng, energy))

    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"gain_vectors: wrote {len(lines)} operations to {args.output}")


if __name__ == "__main__":
    main()
