#!/usr/bin/env python3
"""Write the testbench case files of tests/cases."""

import argparse
import cmath
import math
import random
import sys
from pathlib import Path

import case_files
import lbt_model as lbt

ROOT = Path(__file__).resolve().parent.parent

# Sub-band centres relative to the array's design frequency, which sets the
# small beam squint between the six codebooks.
CARRIER_GHZ = 60.48
SUBBAND_SPACING_GHZ = 1.6 / 6
RATIOS = [1.0 + (s - 2.5) * SUBBAND_SPACING_GHZ / CARRIER_GHZ for s in range(lbt.SUBBANDS)]


def symmetric_taper(half):
    """Mirror four values and scale the peak to exactly 1.0."""
    peak = max(half)
    half = [t / peak for t in half]
    return half + half[::-1]


HAMMING = symmetric_taper([0.54 - 0.46 * math.cos(2 * math.pi * p / 7) for p in range(4)])
COSINE = symmetric_taper([math.sin(math.pi * (p + 0.5) / lbt.PORTS) for p in range(4)])
EDGE = symmetric_taper([0.4, 0.6, 0.85, 1.0])
UNIFORM = [1.0] * lbt.PORTS
HALF = [1.0, 1.0, 1.0, 1.0, 0.0, 0.0, 0.0, 0.0]

REWRITE_BEAMS = (5, 40, 77, 100)
BOUNDARY_BEAMS = (0, 31, 32, 63, 64, 95, 96, 127)

WINDOWS = [(0, 5400), (1, 5400)] + [(n, 256) for n in range(2, 10)] + [(10, 8191)]

# Per window and sub-band: the rms port amplitude in LSB of the sources, or
# QUIET (noise only), SATURATED (a blocker clipped at the rails) or STUCK (one
# port held at -128-128j, which is the only way to reach exponent 12).
QUIET = "quiet"
SATURATED = "saturated"
STUCK = "stuck"
LEVELS = [
    [SATURATED, 78, 39, 20, 7, QUIET],
    [17, QUIET, 95, 5, 50, 28],
    [10, 40, 70, SATURATED, 25, 3],
    [QUIET, 60, 15, 90, 33, 50],
    [45, SATURATED, QUIET, 20, 100, 64],
    [80, 12, 55, 35, SATURATED, 18],
    [30, 30, 30, 30, 30, 30],
    [5, 110, 48, QUIET, 70, 26],
    [SATURATED, SATURATED, 64, 64, 8, QUIET],
    [22, 23, 90, 91, 45, 46],
    [40, QUIET, STUCK, 75, SATURATED, 15],
]


# Number helpers

def round_half_away(value):
    # Refuse values a rounding error away from a tie, so that another libm
    # cannot round them the other way and change the committed files.
    fraction = abs(value) % 1.0
    if fraction != 0.5 and abs(fraction - 0.5) < 1e-11:
        raise ArithmeticError(f"{value!r} is too close to a rounding tie")
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def clamp(value, low, high):
    return max(low, min(high, value))


def complex_gaussian(rng):
    radius = math.sqrt(-2.0 * math.log(1.0 - rng.random()))
    angle = 2.0 * math.pi * rng.random()
    return complex(radius * math.cos(angle), radius * math.sin(angle)) / math.sqrt(2.0)


def qpsk(rng):
    return complex(rng.choice((-1.0, 1.0)), rng.choice((-1.0, 1.0))) / math.sqrt(2.0)


# Codebook

def outer_product_weights(u, taper, ratio):
    """Quantized 64-term entry of the beam at direction u, scaled to the 12-bit range.

    The terms are formed from the taper and the phase step directly, because
    a product of two unit phasors can miss 1.0 by an ulp and then move a diagonal
    weight that sits exactly on a rounding tie.
    """
    step = math.pi * u * ratio
    values = [t * t for t in taper]
    real = []
    imag = []
    for p, q in lbt.PAIRS:
        magnitude = 2.0 * taper[p] * taper[q]
        real.append(magnitude * math.cos(step * (q - p)))
        imag.append(-magnitude * math.sin(step * (q - p)))
    values += real + imag
    largest = max(max(values[:lbt.PORTS]), max(2.0 * taper[p] * taper[q] for p, q in lbt.PAIRS))
    scale = 2047.0 / largest
    return [clamp(round_half_away(scale * v), -2048, 2047) for v in values]


def beam_entry(beam, ratio):
    """Beams 0 to 95 are uniform, 96 to 119 Hamming tapered, 120 to 123 extreme
    entries, 124 to 126 half-array sectors and 127 an edge-tapered beam."""
    if beam < 96:
        return outer_product_weights(-1.0 + (2 * beam + 1) / 96, UNIFORM, ratio)
    if beam < 120:
        return outer_product_weights(-1.0 + (2 * (beam - 96) + 1) / 24, HAMMING, ratio)
    if beam == 120:
        return [2047] * lbt.TERMS
    if beam == 121:
        return [-2048] * lbt.TERMS
    if beam == 122:
        return [2047 if t % 2 == 0 else -2048 for t in range(lbt.TERMS)]
    if beam == 123:
        return [2047] * lbt.PORTS + [0] * (lbt.TERMS - lbt.PORTS)
    if beam < 127:
        return outer_product_weights(0.5 * (beam - 125), HALF, ratio)
    return outer_product_weights(0.62, EDGE, ratio)


def rewritten_entry(beam, ratio):
    """A different entry for the rewrite tests, with a new taper so that every word changes."""
    u = (-1.0 + (2 * beam + 1) / 96) if beam < 96 else (-1.0 + (2 * (beam - 96) + 1) / 24)
    u = (u + 1.41) % 2.0 - 1.0
    taper = COSINE if beam < 96 else UNIFORM
    return outer_product_weights(u, taper, ratio)


def complement_entry(weights):
    return [~w for w in weights]


def make_codebooks():
    base = [[beam_entry(b, RATIOS[s]) for b in range(lbt.BEAMS)] for s in range(lbt.SUBBANDS)]
    rewrite = [list(book) for book in base]
    complement = [list(book) for book in base]
    for s in range(lbt.SUBBANDS):
        for b in REWRITE_BEAMS:
            rewrite[s][b] = rewritten_entry(b, RATIOS[s])
            complement[s][b] = complement_entry(base[s][b])
    check_codebooks(base, rewrite)
    return [base, rewrite, complement]


def check_codebooks(base, rewrite):
    for s in range(lbt.SUBBANDS):
        last_words = [lbt.entry_words(base[s][b])[7] for b in BOUNDARY_BEAMS]
        if 0 in last_words or len(set(last_words)) != len(last_words):
            raise RuntimeError(f"sub-band {s}: word 7 of the bank boundary beams is not distinct")
        for b in REWRITE_BEAMS:
            old = lbt.entry_words(base[s][b])
            new = lbt.entry_words(rewrite[s][b])
            if any(a == c for a, c in zip(old, new)):
                raise RuntimeError(f"sub-band {s} beam {b}: a rewritten word equals the old one")
    banks = {lbt.address_bank(lbt.codebook_address(b, 0)) for b in REWRITE_BEAMS}
    if banks != set(range(lbt.BANKS)):
        raise RuntimeError("rewrite beams must cover every bank")


# Window samples

def subband_vectors(window, subband, count):
    rng = random.Random(7919 * window + 104729 * subband + 17)
    ratio = RATIOS[subband]
    level = LEVELS[window][subband]

    sources = []
    noise = 1.5
    stuck_port = None
    if level == QUIET:
        noise = 1.0 + 0.5 * rng.random()
    elif level == SATURATED:
        sources = [(rng.uniform(-0.9, 0.9), 240.0, qpsk), (rng.uniform(-0.9, 0.9), 60.0, complex_gaussian)]
        noise = 6.0
    elif level == STUCK:
        sources = [(rng.uniform(-0.9, 0.9), 60.0, qpsk)]
        noise = 4.0
        stuck_port = 3
    else:
        share = [1.0, 0.5, 0.25][:1 + rng.randrange(3)]
        total = sum(share)
        for part in share:
            kind = qpsk if rng.random() < 0.5 else complex_gaussian
            sources.append((rng.uniform(-0.95, 0.95), level * math.sqrt(part / total), kind))
        noise = max(1.0, level / 6.0)

    vectors = []
    for _ in range(count):
        symbols = [(u, amplitude * kind(rng)) for u, amplitude, kind in sources]
        ports = []
        for p in range(lbt.PORTS):
            value = noise * complex_gaussian(rng)
            for u, symbol in symbols:
                value += symbol * cmath.exp(1j * math.pi * u * ratio * p)
            if p == stuck_port:
                ports.append((-128, -128))
            else:
                ports.append((clamp(round_half_away(value.real), -128, 127),
                              clamp(round_half_away(value.imag), -128, 127)))
        vectors.append(lbt.pack_vector(ports))
    return vectors


# Thresholds

def split_threshold(energies, shift):
    """Threshold whose scaled value lies between the two middle energies."""
    ordered = sorted(energies)
    middle = len(ordered) // 2
    low = ordered[middle - 1] if len(ordered) > 1 else ordered[0]
    high = ordered[middle]
    return clamp(((low + high) // 2) >> shift, 0, 0xFFFFFFFF)


def make_thresholds(results):
    """Per beam, split the windows in two by the loudest sub-band and by the wideband energy.

    Splitting every sub-band decision at its own median would leave nearly every
    beam busy in every window, and the backoff counters would then never run down.
    """
    subband = []
    wideband = []
    for b in range(lbt.BEAMS):
        loudest = []
        totals = []
        for snapshots, energies in results:
            values = [lbt.subband_energy(energies[s][b], snapshots[s][0]) for s in range(lbt.SUBBANDS)]
            loudest.append(max(values))
            totals.append(sum(values))
        subband.append(split_threshold(loudest, lbt.SUBBAND_THRESHOLD_SHIFT))
        wideband.append(split_threshold(totals, lbt.WIDEBAND_THRESHOLD_SHIFT))
    return subband, wideband


# Case set

def build(lanes):
    files = {}
    codebooks = make_codebooks()
    for version, books in enumerate(codebooks):
        for s, book in enumerate(books):
            files[f"cb_v{version}_s{s}.hex"] = case_files.codebook_text(book)

    windows = []
    snapshot_sets = []
    for number, length in WINDOWS:
        count = lbt.vector_count(length)
        vectors = [subband_vectors(number, s, count) for s in range(lbt.SUBBANDS)]
        files[f"win{number}_smp.hex"] = case_files.samples_text(vectors)
        windows.append((number, length, count))

        accumulators = [lbt.accumulate(v, lanes) for v in vectors]
        snapshots = [lbt.snapshot(a) for a in accumulators]
        files[f"cov_w{number}.hex"] = case_files.covariance_text(accumulators)
        files[f"snap_w{number}.hex"] = case_files.snapshot_text(snapshots)
        snapshot_sets.append(snapshots)
    files["windows.txt"] = case_files.windows_text(windows)

    base_results = []
    for snapshots in snapshot_sets:
        energies = [lbt.project(m, codebooks[0][s]) for s, (_, m) in enumerate(snapshots)]
        base_results.append((snapshots, energies))
    thresholds_subband, thresholds_wideband = make_thresholds(base_results)
    files["thr.hex"] = case_files.thresholds_text(thresholds_subband, thresholds_wideband)

    summary = []
    busy_windows = [0] * lbt.BEAMS
    for version, books in enumerate(codebooks):
        for (number, length, count), snapshots in zip(windows, snapshot_sets):
            packets = lbt.window_packets(snapshots, books, thresholds_subband, thresholds_wideband)
            files[f"exp_v{version}_w{number}.hex"] = case_files.expected_text(packets)
            if version == 0:
                summary.append(window_summary(number, length, count, snapshots, packets))
                for b, beats in enumerate(packets):
                    busy_windows[b] += lbt.packet_busy(beats[0])
    mixed = sum(1 for n in busy_windows if 0 < n < len(windows))
    summary.append(f"COV_LANES {lanes}: {mixed} of {lbt.BEAMS} beams are busy in some windows and idle in others")
    return files, summary


def window_summary(number, length, count, snapshots, packets):
    decisions = 0
    busy_beams = 0
    for beats in packets:
        bits = lbt.field(beats[0], 30, 24)
        decisions += bin(bits).count("1")
        busy_beams += bits != 0
    exponents = " ".join(str(e) for e, _ in snapshots)
    return (f"window {number:2d}  W {length:5d}  V {count:5d}  exponents {exponents:<17s}"
            f"  decisions busy {decisions / (7 * lbt.BEAMS):5.1%}  beams busy {busy_beams / lbt.BEAMS:5.1%}")


def check(files, out):
    problems = []
    present = {path.name for path in out.iterdir() if path.is_file()} if out.is_dir() else set()
    for name, text in sorted(files.items()):
        path = out / name
        if not path.is_file():
            problems.append(f"missing {name}")
        elif path.read_bytes() != text.encode():
            problems.append(f"differs {name}")
    problems.extend(f"not generated {name}" for name in sorted(present - set(files)))
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, help="output folder (tests/cases for 32 lanes)")
    parser.add_argument("--lanes", type=int, default=32, choices=(8, 16, 32), help="COV_LANES of the set")
    parser.add_argument("--check", action="store_true", help="compare with the folder instead of writing")
    args = parser.parse_args()

    out = args.out
    if out is None:
        out = ROOT / "tests" / "cases" if args.lanes == 32 else ROOT / "build" / "model" / f"cases_lanes{args.lanes}"

    files, summary = build(args.lanes)
    for line in summary:
        print(line)

    if args.check:
        problems = check(files, out)
        for problem in problems:
            print(problem, file=sys.stderr)
        print(f"{len(files)} files compared with {out}, {len(problems)} problems")
        return 1 if problems else 0

    out.mkdir(parents=True, exist_ok=True)
    for name, text in sorted(files.items()):
        (out / name).write_text(text)
    print(f"wrote {len(files)} files to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
