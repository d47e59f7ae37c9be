#!/usr/bin/env python3
"""ORGANZA-ICR test case generator"""

import argparse
import filecmp
import sys
import tempfile
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import organza_model as om

CASES_DIR = ROOT / "tests" / "cases"

SAMPLE_RESET_MARKER = 1 << 20
CORE_RESET_MARKER = 1 << 21
OUTPUT_RESET_MARKER = 1 << 35
PACKET_WORDS = 36

DESIRED = om.WORKLOAD_DESIRED_GAIN
INTERFERER = om.WORKLOAD_INTERFERER_GAIN
SIGMA = om.WORKLOAD_NOISE_SIGMA
DESIRED_SEED = (90, 30)
INTERFERER_SEED = (-24, 72)
STRONG = om.gain_components(165, 225)
FULL_INTERFERER = om.gain_components(100, 110)
STRONG_SEED = (-117, -117)
WEAK_INTERFERER = om.gain_components(40, 110)


class Stream:
    """Input entries of one case and the payloads sent, for the progress report."""

    def __init__(self, seed):
        self.rng = np.random.default_rng(seed)
        self.entries = []
        self.payloads = []
        self.lost = set()
        self.intended = {}

    def config(self, passes, interferer, seed_desired=DESIRED_SEED, seed_interferer=INTERFERER_SEED):
        self.entries += om.config_packet(passes, interferer, seed_desired, seed_interferer)

    def samples(self, desired=DESIRED, interferer=INTERFERER, sigma=SIGMA, rng=None):
        rng = self.rng if rng is None else rng
        payload = rng.integers(0, 2, om.PAYLOAD_BITS)
        signals = [(om.encode(payload), desired)]
        if interferer is not None:
            signals.append((rng.integers(0, 2, om.FRAME_BITS), interferer))
        sample_i, sample_q = om.channel(signals, sigma, rng)
        return payload, om.sample_packet(sample_i, sample_q)

    def frame(self, seed=None, intended=None, **signal):
        """One frame, from the case's generator or from a seed of its own

        intended is the (first satisfied pass, parity satisfied) pair that the
        frame was chosen for, which generate() checks against the model.
        """
        rng = None if seed is None else np.random.default_rng(seed)
        payload, beats = self.samples(rng=rng, **signal)
        if intended is not None:
            self.intended[len(self.payloads)] = intended
        self.payloads.append(payload)
        self.entries += beats

    def lost_frame(self, seed=None, intended=None, **signal):
        """A frame that a later core reset meets while it decodes, so it gives no packets"""
        self.lost.add(len(self.payloads))
        self.frame(seed, intended, **signal)

    def cut_frame(self, beats, **signal):
        self.entries += self.samples(**signal)[1][:beats]

    def bad_length(self, beats):
        _, frame = self.samples()
        body = (frame * 2)[:beats]
        self.entries += [(0, 0, data) for _, _, data in body[:-1]] + [(0, 1, body[-1][2])]

    def user_change(self, at):
        _, frame = self.samples()
        self.entries += [(int(k >= at), last, data) for k, (_, last, data) in enumerate(frame)]

    def soft_frame(self, soft, payload, gain):
        sample_i, sample_q = noise_free_samples(soft, gain)
        self.payloads.append(payload)
        self.entries += om.sample_packet(sample_i, sample_q)

    def bad_config(self, beats, passes):
        words = [passes | 8, (DESIRED_SEED[0] & 0xFF), (INTERFERER_SEED[0] & 0xFF), 0]
        self.entries += [(1, int(k == beats - 1), words[k % 4]) for k in range(beats)]


def noise_free_samples(soft, gain):
    rebuilt_i, rebuilt_q = om.rebuild(np.asarray(soft, dtype=np.int64))
    total = complex(*gain) * (rebuilt_i + 1j * rebuilt_q) / 64
    return (np.clip(np.rint(total.real), -128, 127).astype(np.int64),
            np.clip(np.rint(total.imag), -128, 127).astype(np.int64))


# Frame for the saturation of the decoder's LLR update

# Bit 23 sits in block column 0, the only column with four checks, and its
# check in block row 3 is row 117, which the row unit of rows 112 to 119 serves
SATURATION_BIT = 23
SATURATION_SEARCH_SEED = 5
SATURATION_STEPS = 6000


def check_rows(bit):
    """(block row, row, circulant index) of every check on a bit"""
    rows = []
    for block_row in range(4):
        for index, (column, shift) in enumerate(om.circulants(block_row)):
            if column == bit // om.CIRCULANT:
                rows.append((block_row, (bit % om.CIRCULANT - shift) % om.CIRCULANT, index))
    return rows


def row_bits(block_row, row):
    return [column * om.CIRCULANT + (row + shift) % om.CIRCULANT for column, shift in om.circulants(block_row)]


def saturation_miss(channel_llr, bit):
    """Distance from a decoder run in which the bit's LLR sums to exactly -128

    The sum is reached at the bit's last check of iteration 1 and saturates
    to -127. In iteration 2 the first three checks then raise the bit by 127
    in all, so that it enters its last check at exactly 0. An update that
    saturated at -128 would enter it at -1 and flip that check's parity.
    """
    decoded = om.decode(channel_llr, 2)
    rows = check_rows(bit)
    first = [int(decoded.messages[0][block_row][index][row]) for block_row, row, index in rows]
    second = [int(decoded.messages[1][block_row][index][row]) for block_row, row, index in rows]
    own = int(channel_llr[bit])
    rising = sum(max(0, 1 - (second[k] - first[k])) for k in range(3))
    return abs(own + sum(first) + 128) + abs(own + sum(second[:3]) + 1) + rising


def saturation_frame(stream, gain):
    """Soft values of a noise-free frame whose pass-1 decoder run is exact for SATURATION_BIT

    A random search changes the soft values of bits within two checks of the
    bit, starting from a full-strength codeword, and then puts back every
    change that the result does not need.
    """
    payload = stream.rng.integers(0, 2, om.PAYLOAD_BITS)
    base = 7 * (1 - 2 * om.encode(payload))
    rng = np.random.default_rng(SATURATION_SEARCH_SEED)

    def miss(soft):
        sample_i, sample_q = noise_free_samples(soft, gain)
        detection = om.detect(om.DESIRED, True, sample_i, sample_q, gain, (0, 0), None, None, om.zero_saved())
        return saturation_miss(np.array(detection.output, dtype=np.int64), SATURATION_BIT)

    nearby = {SATURATION_BIT}
    for block_row, row, _ in check_rows(SATURATION_BIT):
        for bit in row_bits(block_row, row):
            for next_row, next_index, _ in check_rows(bit):
                nearby.update(row_bits(next_row, next_index))
    nearby = sorted(nearby)

    # Search
    soft = base.copy()
    distance = miss(soft)
    for step in range(SATURATION_STEPS):
        if distance == 0:
            break
        trial = soft.copy()
        for _ in range(int(rng.integers(1, 3))):
            trial[nearby[int(rng.integers(len(nearby)))]] = int(rng.integers(-7, 8))
        trial_distance = miss(trial)
        if trial_distance <= distance:
            soft, distance = trial, trial_distance
    if distance:
        raise RuntimeError(f"no saturation frame for bit {SATURATION_BIT} within {SATURATION_STEPS} steps")

    # Put back the changes that are not needed
    for bit in np.nonzero(soft != base)[0]:
        trial = soft.copy()
        trial[bit] = base[bit]
        if miss(trial) == 0:
            soft = trial
    changed = int(np.sum(soft != base))
    print(f"  saturation frame for bit {SATURATION_BIT}: found after {step} steps, {changed} soft values changed", flush=True)
    return soft, payload


# Cases

def case_workload():
    stream = Stream(101)
    stream.config(4, True)
    for _ in range(6):
        stream.frame()
    return stream


def case_sustained():
    # Both signals at the reference gain of 100, for the power workload
    stream = Stream(108)
    stream.config(4, True)
    for _ in range(6):
        stream.frame(interferer=FULL_INTERFERER)
    return stream


def case_passes():
    stream = Stream(102)
    stream.config(1, True)
    stream.frame()
    stream.config(0, True, (10, 10), (10, 10))
    stream.frame()
    stream.config(5, False, (10, 10), (10, 10))
    stream.frame()
    stream.config(2, True)
    stream.frame()

    # Seeds of |g|^2 above 24,966 clamp the ISI coefficient at 15, and an
    # enabled interferer with a zero seed leaves its soft values at zero, so
    # the desired detection of pass 2 finds too little energy to update its gain
    stream.config(2, True, STRONG_SEED, (0, 0))
    stream.frame(desired=STRONG, interferer=None)
    return stream


def case_nointerferer():
    stream = Stream(103)
    stream.config(3, False, DESIRED_SEED, (0, 0))
    for _ in range(2):
        stream.frame(interferer=None, sigma=24.0)
    return stream


def case_malformed():
    # Run one pass per frame so that every short bad packet follows a long one
    # and arrives after the previous status packet however fast the input runs.
    stream = Stream(104)
    stream.config(1, True)
    stream.frame()
    stream.bad_length(3000)
    stream.bad_config(2, 2)
    stream.frame()
    stream.bad_length(3100)
    stream.user_change(1536)
    stream.bad_config(4, 3)
    stream.frame()
    return stream


def case_drift():
    stream = Stream(105)
    stream.config(4, True)
    for step in range(5):
        stream.frame(desired=DESIRED * np.exp(1j * np.deg2rad(10 * step)),
                     interferer=INTERFERER * np.exp(1j * np.deg2rad(10 * step)))
    rotation = np.exp(1j * np.deg2rad(60))
    stream.config(4, True, (15, 95), (-76, 14))
    stream.frame(desired=DESIRED * rotation, interferer=INTERFERER * rotation)
    return stream


def case_reset_sample():
    # One pass without the interferer keeps the decoding short, so the cut
    # packet is dropped after the second frame's status packet has left.
    stream = Stream(106)
    stream.config(1, False, DESIRED_SEED, (0, 0))
    stream.frame(interferer=None)
    stream.frame(interferer=None)
    stream.cut_frame(1200, interferer=None)
    stream.entries.append(om.SAMPLE_RESET)
    stream.frame(interferer=None)
    stream.soft_frame(*saturation_frame(stream, DESIRED_SEED), DESIRED_SEED)
    return stream


def case_reset_core():
    stream = Stream(107)
    stream.config(2, True)
    stream.frame()
    stream.cut_frame(1500)
    stream.entries.append(om.CORE_RESET)

    # Both reset seeds are 64+0j, which cannot tell two signals apart, so the
    # frames after the reset carry the desired signal alone.
    for _ in range(2):
        stream.frame(desired=om.gain_components(100, 0), interferer=None)
    return stream


# Frame seeds of the two status fields' cases, each picked with the model for
# the field values that the frame's intended pair names
SATISFIED_SEEDS = {"met_3_broken_4": 1037, "met_1": 300, "never": 400, "met_3": 200, "met_2_broken_3": 767,
                   "one_pass_met": 500, "one_pass_never": 600}
RESET_DECODE_SEEDS = {"before": 202, "lost": 300, "after": 700}
RESET_SEEDS = (om.RESET_SEED, om.RESET_SEED)


def case_satisfied():
    # The run with +hold keeps the first status packet waiting while the
    # second frame decodes. That frame meets every check from pass 1 on, so
    # neither field of the waiting packet agrees with the decoder by then.
    stream = Stream(109)
    seeds = SATISFIED_SEEDS
    stream.config(4, True)
    stream.frame(seeds["met_3_broken_4"], (3, False), sigma=24.0)
    stream.frame(seeds["met_1"], (1, True), interferer=WEAK_INTERFERER, sigma=12.0)
    stream.frame(seeds["never"], (0, False), interferer=FULL_INTERFERER)

    stream.config(4, True)
    stream.frame(seeds["met_3"], (3, True))

    # With the reset seeds and no interferer, strong noise meets every check
    # after pass 2 and breaks some again in passes 3 and 4
    stream.config(4, True, *RESET_SEEDS)
    stream.frame(seeds["met_2_broken_3"], (2, False), desired=om.gain_components(100, 0), interferer=None,
                 sigma=48.0)

    stream.config(1, True)
    stream.frame(seeds["one_pass_met"], (1, True), interferer=WEAK_INTERFERER, sigma=12.0)
    stream.frame(seeds["one_pass_never"], (0, False))
    return stream


def case_reset_decode():
    # The core reset falls while the second frame decodes, after its first
    # pass has met every check, and 2,000 beats into the third. The second
    # frame's packets are lost with it.
    stream = Stream(110)
    seeds = RESET_DECODE_SEEDS
    stream.config(4, True)
    stream.frame(seeds["before"], (2, True))
    stream.lost_frame(seeds["lost"], (1, True), interferer=WEAK_INTERFERER, sigma=12.0)
    stream.cut_frame(2000)
    stream.entries.append(om.CORE_RESET)

    # The reset seeds cannot tell the two signals apart, so no pass meets every check
    stream.frame(seeds["after"], (0, False), desired=om.gain_components(100, 0))
    return stream


CASES = {
    "workload": case_workload,
    "sustained": case_sustained,
    "passes": case_passes,
    "nointerferer": case_nointerferer,
    "malformed": case_malformed,
    "drift": case_drift,
    "reset_sample": case_reset_sample,
    "reset_core": case_reset_core,
    "satisfied": case_satisfied,
    "reset_decode": case_reset_decode,
}


# Files

def input_words(entries):
    words = []
    for entry in entries:
        if entry == om.SAMPLE_RESET:
            words.append(SAMPLE_RESET_MARKER)
        elif entry == om.CORE_RESET:
            words.append(CORE_RESET_MARKER)
        else:
            user, last, data = entry
            words.append((user << 17) | (last << 16) | data)
    return words


def output_words(outputs):
    words = []
    for entry in outputs:
        if entry == om.CORE_RESET:
            words.append(OUTPUT_RESET_MARKER)
        else:
            user, last, data = entry
            words.append((user << 33) | (last << 32) | data)
    return words


def write_hex(path, words, digits):
    lines = [f"{len(words):0{digits}x}"] + [f"{word:0{digits}x}" for word in words]
    path.write_text("\n".join(lines) + "\n")


def without_lost(outputs, lost):
    """The outputs without the packets of frames that a core reset meets while they decode"""
    kept = []
    frame = 0
    word = 0
    for position, entry in enumerate(outputs):
        if entry == om.CORE_RESET:
            kept.append(entry)
            continue
        if frame not in lost:
            kept.append(entry)
        word += 1
        if word == PACKET_WORDS:
            if frame in lost and (position + 1 == len(outputs) or outputs[position + 1] != om.CORE_RESET):
                raise RuntimeError(f"lost frame {frame} is not followed by a core reset")
            frame += 1
            word = 0
    return kept


def summary(stream, receiver):
    notes = []
    for index, result in enumerate(receiver.frames):
        payload = stream.payloads[index]
        errors = [int(np.sum((record.decoder.app[-1][:om.PAYLOAD_BITS] < 0) != payload)) for record in result.passes]
        unsatisfied = [record.decoder.unsatisfied[-1] for record in result.passes]
        lost = ", lost to the core reset" if index in stream.lost else ""
        notes.append(f"frame {index}: unsatisfied after each pass {unsatisfied}, first satisfied pass "
                     f"{result.first_satisfied}, payload errors after each pass {errors}{lost}")
    return notes


def check_intent(name, stream, receiver):
    """Stop when a frame no longer gives the field values that it was chosen for"""
    for index, (first, satisfied) in stream.intended.items():
        result = receiver.frames[index]
        found = (result.first_satisfied, result.unsatisfied == 0)
        if found != (first, satisfied):
            raise RuntimeError(f"{name} frame {index}: first satisfied pass and parity satisfied are {found}, "
                               f"the case needs {(first, satisfied)}")


def generate(folder):
    for name, build in CASES.items():
        stream = build()
        receiver = om.Receiver(keep_frames=True)
        outputs = without_lost(receiver.run(stream.entries), stream.lost)
        check_intent(name, stream, receiver)
        case_dir = folder / name
        case_dir.mkdir(parents=True, exist_ok=True)
        write_hex(case_dir / "input.hex", input_words(stream.entries), 6)
        write_hex(case_dir / "expected.hex", output_words(outputs), 9)
        print(f"{name}: {len(stream.entries)} input entries, {len(outputs)} output entries", flush=True)
        for note in summary(stream, receiver):
            print(f"  {note}", flush=True)


def check():
    with tempfile.TemporaryDirectory() as temporary:
        fresh = Path(temporary)
        generate(fresh)
        failures = 0
        for name in CASES:
            for file in ("input.hex", "expected.hex"):
                committed = CASES_DIR / name / file
                same = committed.exists() and filecmp.cmp(committed, fresh / name / file, shallow=False)
                failures += not same
                print(f"{'same' if same else 'DIFFERENT'} {name}/{file}")
        extra = sorted(p.name for p in CASES_DIR.iterdir() if p.is_dir() and p.name not in CASES)
        for name in extra:
            print(f"DIFFERENT {name} is not generated")
        failures += len(extra)
    print(f"{2 * len(CASES) + len(extra) - failures} passed, {failures} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Write the test cases from the reference model.")
    parser.add_argument("--check", action="store_true", help="regenerate into a temporary folder and compare")
    arguments = parser.parse_args()
    if arguments.check:
        return check()
    generate(CASES_DIR)
    return 0


if __name__ == "__main__":
    sys.exit(main())
