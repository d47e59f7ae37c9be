#!/usr/bin/env python3
"""ORGANZA-ICR model test"""

import sys
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import organza_model as om

DESIRED_GAIN = om.WORKLOAD_DESIRED_GAIN
INTERFERER_GAIN = om.WORKLOAD_INTERFERER_GAIN
NOISE_SIGMA = om.WORKLOAD_NOISE_SIGMA
FRAMES = 40
SEED = 2024

results = {"passed": 0, "failed": 0}


def check(name, condition, detail=""):
    status = "PASS" if condition else "FAIL"
    results["passed" if condition else "failed"] += 1
    print(f"{status} {name}" + (f" ({detail})" if detail else ""), flush=True)


def rounded(gain):
    return int(round(gain.real)), int(round(gain.imag))


# Code properties

def test_code():
    properties = om.code_properties()
    check("eight circulants in every block row", properties["per_row"] == [8, 8, 8, 8], str(properties["per_row"]))
    check("no 4-cycles", not properties["four_cycles"], str(properties["four_cycles"]))
    check("staircase parity part", properties["staircase"])

    rng = np.random.default_rng(SEED)
    clean = all(not om.syndrome(om.encode(rng.integers(0, 2, om.PAYLOAD_BITS))).any() for _ in range(50))
    check("50 encoded codewords have zero syndrome", clean)

    # Confirm that each checker flags a bad input
    codeword = om.encode(rng.integers(0, 2, om.PAYLOAD_BITS))
    codeword[5] ^= 1
    check("syndrome flags a flipped bit", int(om.syndrome(codeword).sum()) == 4)
    original = om.BASE_MATRIX
    try:
        rows = [list(row) for row in original]
        rows[1][1] = (rows[0][1] - rows[0][0] + rows[1][0]) % om.CIRCULANT
        om.BASE_MATRIX = tuple(tuple(row) for row in rows)
        flagged = om.code_properties()["four_cycles"]
    finally:
        om.BASE_MATRIX = original
    check("4-cycle check flags a planted cycle", bool(flagged), str(flagged))


# Arithmetic helpers

def test_arithmetic():
    check("sat7 and sat8 are symmetric", (om.sat(-200, 7), om.sat(99, 7), om.sat(-128, 8)) == (-63, 63, -127))
    check(">>> floors", (-5 >> 1, -1 >> 2, 5 >> 1) == (-3, -1, 2))
    check("signed10 reads bit 9 as the sign", (om.signed10(512), om.signed10(1023), om.signed10(511)) == (-512, -1, 511))
    check("gain division truncates towards zero", (om.trunc_div(-7, 2), om.trunc_div(7, 2)) == (-3, 3))
    rebuilt_i, rebuilt_q = om.modulate(np.zeros(om.FRAME_BITS, dtype=np.int64))
    peak = max(np.abs(rebuilt_i).max(), np.abs(rebuilt_q).max())
    check("rebuilt samples stay within 35", peak == 35, f"peak {peak}")
    check("ISI coefficient at gain 100+0j", om.isi_coefficient((100, 0)) == 6, str(om.isi_coefficient((100, 0))))


# Noise-free detection and decoding

def test_clean_frame():
    rng = np.random.default_rng(SEED + 1)
    payload = rng.integers(0, 2, om.PAYLOAD_BITS)
    bits = om.encode(payload)
    sample_i, sample_q = om.channel([(bits, DESIRED_GAIN)], 0.0, rng)
    result = om.process_frame(sample_i, sample_q, 2, False, rounded(DESIRED_GAIN), (64, 0))
    detection = result.passes[0].desired
    errors = int(np.sum((np.array(detection.llr) < 0) != bits))
    check("noise-free desired detection makes no error", errors == 0, f"{errors} errors")
    check("noise-free frame decodes with no unsatisfied check",
          result.unsatisfied == 0 and np.array_equal(result.payload, payload))
    check("noise-free frame meets every check after pass 1", result.first_satisfied == 1,
          f"first satisfied pass {result.first_satisfied}")

    interferer_bits = rng.integers(0, 2, om.FRAME_BITS)
    sample_i, sample_q = om.channel([(interferer_bits, INTERFERER_GAIN)], 0.0, rng)
    detection = om.detect(om.INTERFERER, True, sample_i, sample_q, rounded(INTERFERER_GAIN), (0, 0),
                          None, None, om.zero_saved())
    errors = int(np.sum((np.array(detection.output) < 0) != interferer_bits))
    check("noise-free interferer soft values carry every sign", errors == 0, f"{errors} errors")

    decoded = om.decode(np.where(bits == 0, 20, -20))
    check("decoder keeps a clean codeword", decoded.unsatisfied == [0, 0]
          and np.array_equal(decoded.app[-1] < 0, bits.astype(bool)))


# Packets and status words

def test_packets():
    rng = np.random.default_rng(SEED + 2)
    payload = rng.integers(0, 2, om.PAYLOAD_BITS)
    sample_i, sample_q = om.channel([(om.encode(payload), DESIRED_GAIN)], 4.0, rng)
    frame = om.sample_packet(sample_i, sample_q)
    stream = []
    stream += om.config_packet(1, False, (90, 30), (-5, 7))
    stream += frame
    stream += om.config_packet(0, False, (1, 1), (1, 1))
    stream += frame[:10] + [(0, 1, 0)]
    stream += [(1, 0, 2), (0, 0, 0), (1, 1, 0)]
    stream += frame
    stream += [om.SAMPLE_RESET]
    stream += frame[:100] + [om.SAMPLE_RESET]
    stream += frame
    stream += [om.CORE_RESET]
    stream += frame
    outputs = om.Receiver().run(stream)

    words = [o for o in outputs if o != om.CORE_RESET]
    statuses = [words[i + 32:i + 36] for i in range(0, len(words), 36)]
    check("four output packets and one reset marker", len(words) == 4 * 36 and outputs.count(om.CORE_RESET) == 1)
    first = outputs[:36]
    check("payload bits in word order", all(
        (first[w][2] >> i) & 1 == payload[32 * w + i] for w in range(32) for i in range(32)))
    check("last and user flags", first[31][:2] == (0, 1) and first[35][:2] == (1, 1) and first[32][:2] == (1, 0))
    status = [s[0][2] for s in statuses]
    drops = [s[1][2] for s in statuses]
    check("frame numbers count and restart at reset", [x & 0xFFFF for x in status] == [0, 1, 2, 0],
          str([x & 0xFFFF for x in status]))
    check("passes and interferer enable follow the configuration",
          [(x >> 16) & 15 for x in status] == [1, 1, 1, 12], str([(x >> 16) & 15 for x in status]))
    check("dropped packets counted in the next frame", [x & 0xFFFF for x in drops] == [0, 3, 1, 0],
          str([x & 0xFFFF for x in drops]))
    satisfied = [(x >> 30) & 3 == int((x >> 20) & 0x3FF == 0) for x in status]
    check("word 0 bit 30 is set when bits 29:20 are 0, and bit 31 is 0", all(satisfied), str(satisfied))
    check("word 1 holds nothing above the first satisfied pass", all(x >> 19 == 0 for x in drops),
          str([hex(x) for x in drops]))
    check("status word 2 holds the seeds when no update runs",
          statuses[0][2][2] == ((90 & 0xFF) | (30 << 8) | ((-5 & 0xFF) << 16) | (7 << 24)))
    check("status word 3 is written as zero", all(s[3][2] == 0 for s in statuses))


# First satisfied pass

def decoder_records(counts):
    """Pass records that carry only the unsatisfied checks of each iteration"""
    return [om.PassRecord(None, None, om.DecodeResult([], [first, second], []), None, None)
            for first, second in counts]


def test_first_satisfied():
    cases = [
        ("met after pass 1", [(3, 0), (0, 0), (0, 0), (0, 0)], 1),
        ("met after pass 2, broken after pass 3", [(9, 4), (2, 0), (1, 5), (6, 7)], 2),
        ("met only after the last pass", [(9, 4), (2, 1), (8, 0)], 3),
        ("never met", [(9, 4), (2, 1), (1, 1), (0, 2)], 0),
        ("first iteration alone does not count", [(0, 1)], 0),
        ("one pass, met", [(5, 0)], 1),
    ]
    for name, counts, expected in cases:
        found = om.first_satisfied_pass(decoder_records(counts))
        check(f"first satisfied pass, {name}", found == expected, f"{found}, expected {expected}")

    # The two fields of a frame whose checks broke again after they were met
    result = om.FrameResult(payload=np.zeros(om.PAYLOAD_BITS, dtype=np.int64), unsatisfied=5,
                            gain_desired=(0, 0), gain_interferer=(0, 0), first_satisfied=2)
    words = [data for _, _, data in om.output_packets(result, 7, 4, True, 3)[32:]]
    check("broken frame: word 0 bit 30 clear, word 1 reports pass 2",
          words[0] >> 30 == 0 and words[1] == (2 << 16) | 3, f"{words[0]:08x} {words[1]:08x}")
    result.unsatisfied = 0
    result.first_satisfied = 4
    words = [data for _, _, data in om.output_packets(result, 7, 4, True, 0)[32:]]
    check("frame met after pass 4: word 0 bit 30 set, word 1 reports pass 4",
          words[0] >> 29 == 2 and words[1] == 4 << 16, f"{words[0]:08x} {words[1]:08x}")


# Error rates per pass

def test_error_rates():
    rng = np.random.default_rng(SEED + 3)
    frame_errors = np.zeros(4)
    bit_errors = np.zeros(4)
    plain_frame_errors = 0
    plain_bit_errors = 0
    gains = (rounded(DESIRED_GAIN), rounded(INTERFERER_GAIN))
    plain_gains = gains
    start = time.time()
    for index in range(FRAMES):
        payload = rng.integers(0, 2, om.PAYLOAD_BITS)
        interferer_bits = rng.integers(0, 2, om.FRAME_BITS)
        sample_i, sample_q = om.channel([(om.encode(payload), DESIRED_GAIN),
                                         (interferer_bits, INTERFERER_GAIN)], NOISE_SIGMA, rng)
        result = om.process_frame(sample_i, sample_q, 4, True, *gains)
        gains = (result.gain_desired, result.gain_interferer)
        for number, record in enumerate(result.passes):
            errors = int(np.sum((record.decoder.app[-1][:om.PAYLOAD_BITS] < 0) != payload))
            bit_errors[number] += errors
            frame_errors[number] += errors > 0
        plain = om.process_frame(sample_i, sample_q, 4, False, *plain_gains)
        plain_gains = (plain.gain_desired, plain.gain_interferer)
        errors = int(np.sum(plain.payload != payload))
        plain_bit_errors += errors
        plain_frame_errors += errors > 0
        if (index + 1) % 10 == 0:
            print(f"  {index + 1} frames, {time.time() - start:.0f} s", flush=True)

    fer = frame_errors / FRAMES
    ber = bit_errors / (FRAMES * om.PAYLOAD_BITS)
    print(f"  {FRAMES} frames, desired 100 at 20 deg, interferer 80 at 110 deg, noise sigma {NOISE_SIGMA}")
    print("  pass  FER     BER")
    for number in range(4):
        print(f"  {number + 1}     {fer[number]:.3f}   {ber[number]:.5f}")
    plain_fer = plain_frame_errors / FRAMES
    plain_ber = plain_bit_errors / (FRAMES * om.PAYLOAD_BITS)
    print(f"  4 passes without cancellation: FER {plain_fer:.3f} BER {plain_ber:.5f}")
    print(f"  final gains: desired {gains[0]}, interferer {gains[1]}")

    check("frame error rate falls from pass 1 to pass 4", fer[3] < fer[0], f"{fer[0]:.3f} to {fer[3]:.3f}")
    check("bit error rate falls from pass 1 to pass 4", ber[3] < ber[0], f"{ber[0]:.5f} to {ber[3]:.5f}")
    check("cancellation beats no cancellation after 4 passes", fer[3] < plain_fer,
          f"{fer[3]:.3f} against {plain_fer:.3f}")


def main():
    for test in (test_code, test_arithmetic, test_clean_frame, test_packets, test_first_satisfied, test_error_rates):
        print(f"{test.__name__}", flush=True)
        try:
            test()
        except Exception as error:
            check(f"{test.__name__} ran to the end", False, repr(error))
    print(f"{results['passed']} passed, {results['failed']} failed")
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
