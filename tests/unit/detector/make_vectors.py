#!/usr/bin/env python3
"""Detector lane unit vectors from the reference model.

Writes one folder per case with the words of each frame, and for every
detection its frame and set-up, the a-posteriori LLRs the lanes read, and the
expected branch inputs, outputs, correlation sums and saved metric sets.
"""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
import organza_model as om  # noqa: E402

CASES = {
    # name: frames, each (seed, passes, interferer on, desired gain, interferer gain, noise, gain seeds)
    "strong_interferer": [(11, 4, True, (100, 20), (70, 200), 3.0, ((96, 0), (64, 0)))],
    "weak_interferer": [(23, 3, True, (90, -30), (35, 100), 5.0, ((90, -30), (20, 20)))],
    "no_interferer": [(37, 2, False, (80, 50), (0, 0), 8.0, ((80, 50), (64, 0)))],
    # a second frame must start from zero saved sets whatever the first left
    "two_frames": [(41, 2, True, (-60, 110), (90, -40), 4.0, ((-60, 110), (90, -40))),
                   (43, 2, True, (127, -128), (-128, 60), 2.0, ((127, -128), (-128, 60)))],
}


def hex_lines(values, width):
    mask = (1 << width) - 1
    digits = (width + 3) // 4
    return "".join(f"{int(v) & mask:0{digits}x}\n" for v in values)


def frame(seed, interferer, gain_desired, gain_interferer, noise):
    rng = np.random.default_rng(seed)
    desired_bits = om.encode(rng.integers(0, 2, om.PAYLOAD_BITS))
    signals = [(desired_bits, complex(*gain_desired))]
    if interferer:
        interferer_bits = rng.integers(0, 2, om.FRAME_BITS)
        signals.append((interferer_bits, complex(*gain_interferer)))
    return om.channel(signals, noise, rng)


def run_frame(number, frame_setup, folder, rows):
    seed, passes, interferer, gain_desired, gain_interferer, noise, seeds = frame_setup
    sample_i, sample_q = frame(seed, interferer, gain_desired, gain_interferer, noise)
    (folder / f"frame_{number}.hex").write_text(hex_lines(om.frame_words(sample_i, sample_q), 64))

    # Follow the model's pass loop, keeping what every detection saw
    estimate_desired, estimate_interferer = seeds
    app = np.zeros(om.FRAME_BITS, dtype=np.int64)
    extrinsic = np.zeros(om.FRAME_BITS, dtype=np.int64)
    soft_interferer = None
    saved = {om.INTERFERER: om.zero_saved(), om.DESIRED: om.zero_saved()}
    for index in range(passes):
        first = index == 0
        steps = []
        if interferer:
            steps.append(om.INTERFERER)
        steps.append(om.DESIRED)
        for kind in steps:
            if kind == om.INTERFERER:
                gain_self, gain_other = estimate_interferer, estimate_desired
                other = None if first else np.clip(app >> om.K_D, -7, 7)
                apriori = None
            else:
                gain_self, gain_other = estimate_desired, estimate_interferer
                other = soft_interferer if interferer else None
                apriori = np.zeros(om.FRAME_BITS, dtype=np.int64) if first else om.sat_array(app - extrinsic, 6)
            detection = om.detect(kind, first, sample_i, sample_q, gain_self, gain_other, other, apriori, saved[kind])
            saved[kind] = detection.saved
            count = len(rows)
            (folder / f"posterior_{count}.hex").write_text(hex_lines(app, 8))
            (folder / f"output_{count}.hex").write_text(hex_lines(detection.output, 6))
            (folder / f"branch_{count}.hex").write_text(hex_lines(detection.branch, 7))
            sets = [om.pack_metric_set(s) for s in detection.saved[0]] + [om.pack_metric_set(s) for s in detection.saved[1]]
            (folder / f"saved_{count}.hex").write_text(hex_lines(sets, 30))
            sums = [value for lane in detection.lanes for value in lane.correlation]
            rows.append([number, kind, int(first), int(other is not None), om.gain_byte(gain_self),
                         om.gain_byte(gain_other), detection.isi] + sums)
            if kind == om.INTERFERER:
                estimate_desired = detection.gain_other
                soft_interferer = np.array(detection.output, dtype=np.int64)
            else:
                if not first:
                    estimate_interferer = detection.gain_other
                extrinsic = np.array(detection.output, dtype=np.int64)
        app = om.decode(extrinsic, 2).app[-1]


def run_case(name, folder):
    folder.mkdir(parents=True, exist_ok=True)
    rows = []
    for number, frame_setup in enumerate(CASES[name]):
        run_frame(number, frame_setup, folder, rows)
    lines = [f"{len(rows)}\n"] + [" ".join(str(v) for v in row) + "\n" for row in rows]
    (folder / "detections.txt").write_text("".join(lines))
    print(f"{name}: {len(rows)} detections written to {folder}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("cases", nargs="*", default=sorted(CASES))
    arguments = parser.parse_args()
    for name in arguments.cases:
        run_case(name, arguments.folder / name)


if __name__ == "__main__":
    main()
