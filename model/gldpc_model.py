#!/usr/bin/env python3
# ==============================================================================
# gldpc_model.py    Bit-exact reference decoder, encoder and channel
# ==============================================================================

import argparse
import sys
import time

import numpy as np

import gldpc_code as code
import gldpc_schedule as schedule

LIST_SIZES    = range(5, 9)
LIST_DEFAULT  = 6
PATTERNS      = 16
CHASE_BITS    = 4
POSTERIOR_MAX = 127
EXTRINSIC_MAX = 31
METRIC_NONE   = 1023
LLR_MIN       = -8
LLR_MAX       = 7

POSITION = np.arange(code.POSITIONS)
PATTERN = np.arange(PATTERNS)
PATTERN_BITS = ((PATTERN[:, None] >> np.arange(CHASE_BITS)[None, :]) & 1).astype(bool)
PATTERN_PARITY = PATTERN_BITS.sum(axis=1) & 1


def sat8(value):
    return np.clip(value, -POSTERIOR_MAX, POSTERIOR_MAX)


def scale(value):
    """Extrinsic magnitude: 3/4 of |value|, truncated, saturated to 31."""
    return np.minimum(EXTRINSIC_MAX, (3 * np.abs(value)) >> 2)


def hard(value):
    return value < 0


def xor_positions(mask):
    """XOR of the positions where mask is set, along the last axis."""
    return np.bitwise_xor.reduce(np.where(mask, POSITION, 0), axis=-1)


# ==============================================================================
# Subcode evaluation
# ==============================================================================

def chase(syndrome, parity, list_position, list_magnitude, list_size):
    """Decision and competitor metrics of the 16 patterns for every lane."""
    lanes = syndrome.shape[0]

    # flip set and Hamming locate
    flipped = np.zeros((lanes, PATTERNS, list_size), dtype=bool)
    flipped[:, :, :CHASE_BITS] = PATTERN_BITS[None, :, :]
    flip_syndrome = np.bitwise_xor.reduce(
        np.where(PATTERN_BITS[None, :, :], list_position[:, None, :CHASE_BITS], 0), axis=2)
    test_syndrome = syndrome[:, None] ^ flip_syndrome
    test_parity = parity[:, None] ^ PATTERN_PARITY[None, :]
    located = test_parity == 1
    valid = located | (test_syndrome == 0)
    location = np.where(located, test_syndrome, 0)
    hit = located[:, :, None] & (location[:, :, None] == list_position[:, None, :])
    flipped ^= hit
    unlisted = located & ~hit.any(axis=2)

    # metric
    metric = (flipped * list_magnitude[:, None, :]).sum(axis=2)
    metric += unlisted * list_magnitude[:, None, list_size - 1]

    # best, ties to the lower pattern index
    masked = np.where(valid, metric, METRIC_NONE)
    best = np.argmin(masked, axis=1)
    lane = np.arange(lanes)
    best_metric = masked[lane, best]

    # competitors, order free because they are plain minima
    metric_one = np.where(valid[:, :, None] & flipped, metric[:, :, None], METRIC_NONE).min(axis=1)
    metric_zero = np.where(valid[:, :, None] & ~flipped, metric[:, :, None], METRIC_NONE).min(axis=1)

    return {
        "best":             best,
        "best_metric":      best_metric,
        "best_flip":        flipped[lane, best],
        "best_unlisted":    unlisted[lane, best],
        "best_location":    location[lane, best],
        "metric_zero":      metric_zero,
        "metric_one":       metric_one,
        "valid":            valid,
        "unlisted":         unlisted,
        "metric":           masked,
        "flipped":          flipped,
        "location":         location,
    }


def extrinsic(result, list_hard, list_magnitude, list_size):
    """Listed extrinsic magnitudes and signs, and the default magnitude."""
    default = scale(list_magnitude[:, list_size - 1])
    flip = result["best_flip"]
    decided = list_hard ^ flip
    competitor = np.where(flip, result["metric_zero"], result["metric_one"])
    difference = competitor - result["best_metric"][:, None]
    value = np.where(flip, difference + list_magnitude, difference - list_magnitude)
    none = competitor == METRIC_NONE
    magnitude = np.where(none, default[:, None], scale(value))
    sign = np.where(none, decided, np.where(value >= 0, decided, ~decided))
    return magnitude, sign, default, value, none


# ==============================================================================
# Decoder
# ==============================================================================

def new_events():
    return {
        "unlisted_decisions":       0,
        "unlisted_decisions_check": 0,
        "unlisted_patterns":        0,
        "tied_decisions":           0,
        "no_competitor":            0,
        "opposing_extrinsic":       0,
        "extrinsic_saturated":      0,
        "posterior_saturated":      0,
        "prior_saturated":          0,
        "clean_on_the_fly":         0,
        "check_failed":             0,
    }


class Decoder:
    """Layered decoder state of one codeword."""

    def __init__(self, llr, list_size=LIST_DEFAULT):
        if list_size not in LIST_SIZES:
            raise ValueError(f"LIST_SIZE {list_size} outside 5..8")
        llr = np.asarray(llr, dtype=np.int64)
        if llr.shape != (code.BITS,) or llr.min() < LLR_MIN or llr.max() > LLR_MAX:
            raise ValueError("LLRs must be 16384 values in -8..7")
        self.list_size = list_size
        self.posterior = llr.copy()
        self.sign = np.zeros((code.LAYERS, code.LANES, code.POSITIONS), dtype=bool)
        self.list_position = np.zeros((code.LAYERS, code.LANES, list_size), dtype=np.int64)
        self.list_magnitude = np.zeros((code.LAYERS, code.LANES, list_size), dtype=np.int64)
        self.list_default = np.zeros((code.LAYERS, code.LANES), dtype=np.int64)
        self.events = new_events()

    def old_extrinsic(self, L):
        lane = np.arange(code.LANES)[:, None]
        magnitude = np.repeat(self.list_default[L][:, None], code.POSITIONS, axis=1)
        magnitude[lane, self.list_position[L]] = self.list_magnitude[L]
        return np.where(self.sign[L], -magnitude, magnitude)

    def visit(self, L, first_iteration, write):
        """One layer's read, evaluation and write-back; returns True when clean."""
        K = self.list_size
        bits = code.SUBCODE_BITS[L]
        lane = np.arange(code.LANES)[:, None]

        # read phase
        posterior = self.posterior[bits]
        if first_iteration:
            old = np.zeros_like(posterior)
        else:
            old = self.old_extrinsic(L)
        raw = posterior - old
        prior = sat8(raw)
        self.events["prior_saturated"] += int(np.count_nonzero(raw != prior))
        magnitude = np.abs(prior)

        # A stable sort keeps the smallest magnitudes, earlier position first on a tie,
        # which is exactly what strict insertion leaves in the list.
        order = np.argsort(magnitude, axis=1, kind="stable")[:, :K]
        list_magnitude = magnitude[lane, order]
        list_hard = hard(prior[lane, order])
        prior_hard = hard(prior)
        syndrome = xor_positions(prior_hard)
        parity = prior_hard.sum(axis=1) & 1
        posterior_hard = hard(posterior)
        clean = not np.any(xor_positions(posterior_hard)) and not np.any(posterior_hard.sum(axis=1) & 1)

        # chase evaluation
        result = chase(syndrome, parity, order, list_magnitude, K)
        ext_magnitude, ext_sign, default, value, none = extrinsic(result, list_hard, list_magnitude, K)

        # events
        tied = result["metric"] == result["best_metric"][:, None]
        other = np.any(result["flipped"] != result["best_flip"][:, None, :], axis=2)
        other |= result["unlisted"] != result["best_unlisted"][:, None]
        other |= result["unlisted"] & (result["location"] != result["best_location"][:, None])
        ties = np.any(tied & other, axis=1)
        unlisted = result["best_unlisted"]
        if write:
            self.events["unlisted_decisions"] += int(unlisted.sum())
        else:
            self.events["unlisted_decisions_check"] += int(unlisted.sum())
        self.events["unlisted_patterns"] += int((result["unlisted"] & result["valid"]).sum())
        self.events["tied_decisions"] += int(ties.sum())
        self.events["no_competitor"] += int(none.sum())
        self.events["opposing_extrinsic"] += int(((value < 0) & ~none).sum())
        self.events["extrinsic_saturated"] += int((((3 * np.abs(value)) >> 2 > EXTRINSIC_MAX) & ~none).sum())

        if not write:
            return clean

        # write-back
        sign = prior_hard.copy()
        magnitude_out = np.repeat(default[:, None], code.POSITIONS, axis=1)
        rows = np.flatnonzero(unlisted)
        sign[rows, result["best_location"][rows]] ^= True
        sign[lane, order] = ext_sign
        magnitude_out[lane, order] = ext_magnitude
        raw = prior + np.where(sign, -magnitude_out, magnitude_out)
        updated = sat8(raw)
        self.events["posterior_saturated"] += int(np.count_nonzero(raw != updated))
        self.posterior[bits] = updated
        self.sign[L] = sign
        self.list_position[L] = order
        self.list_magnitude[L] = ext_magnitude
        self.list_default[L] = default
        return clean

    def iteration(self, first_iteration, write):
        clean = True
        for L in range(code.LAYERS):
            clean &= self.visit(L, first_iteration, write)
        return clean

    def decoded(self):
        return hard(self.posterior).astype(np.uint8)


def next_step(kind, clean):
    """Iteration control: the next kind, or "success"."""
    if kind == "check" and clean:
        return "success"
    if kind == "normal" and clean:
        return "check"
    return "normal"


def decode(llr, iter_max, list_size=LIST_DEFAULT):
    """Decode one codeword as the RTL does; iteration kinds drive the schedule figures."""
    decoder = Decoder(llr, list_size)
    limit = max(1, iter_max)
    kind = "normal"
    kinds = []
    clean_flags = []
    success = False
    while len(kinds) < limit:
        clean = decoder.iteration(first_iteration=not kinds, write=(kind == "normal"))
        kinds.append(kind)
        clean_flags.append(clean)
        step = next_step(kind, clean)
        if kind == "check" and not clean:
            decoder.events["check_failed"] += 1
        if kind == "normal" and clean:
            decoder.events["clean_on_the_fly"] += 1
        if step == "success":
            success = True
            break
        kind = step
    figures = schedule.summary(kinds)
    return {
        "decoded":          decoder.decoded(),
        "success":          success,
        "iterations":       len(kinds),
        "kinds":            kinds,
        "clean":            clean_flags,
        "events":           decoder.events,
        "stall_cycles":     figures["stall_cycles"],
        "longest_cycles":   figures["longest_cycles"],
        "turnaround":       figures["turnaround"],
        "schedule":         figures["iterations"],
        "posterior":        decoder.posterior,
    }


# ==============================================================================
# Encoder and channel
# ==============================================================================

def random_codeword(rng, tables=None):
    if tables is None:
        tables = code.encoder_tables()
    information = rng.integers(0, 2, code.BITS - tables[1].size, dtype=np.uint8)
    return code.encode(information, tables)


def channel(word, ebn0_db, rng, low=-7):
    """BPSK over AWGN, LLRs of one nat a step rounded and clamped to low..7."""
    sigma = ebn0_to_sigma(ebn0_db)
    received = 1.0 - 2.0 * np.asarray(word, dtype=np.float64)
    received += sigma * rng.standard_normal(received.shape)
    return np.clip(np.rint(received * 2.0 / sigma ** 2), low, LLR_MAX).astype(np.int64)


def ebn0_to_sigma(ebn0_db, rate=0.875):
    return float(np.sqrt(1.0 / (2.0 * rate * 10.0 ** (ebn0_db / 10.0))))


# ==============================================================================
# Frame success rate
# ==============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ebn0", type=float, nargs="+", default=[4.5])
    parser.add_argument("--frames", type=int, default=20)
    parser.add_argument("--iter-max", type=int, default=16)
    parser.add_argument("--list-size", type=int, default=LIST_DEFAULT)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    tables = code.encoder_tables()
    for ebn0 in arguments.ebn0:
        rng = np.random.default_rng(arguments.seed)
        successes = 0
        correct = 0
        iterations = []
        start = time.time()
        for _ in range(arguments.frames):
            word = random_codeword(rng, tables)
            llr = channel(word, ebn0, rng)
            result = decode(llr, arguments.iter_max, arguments.list_size)
            successes += result["success"]
            correct += bool(np.array_equal(result["decoded"], word))
            iterations.append(result["iterations"])
        elapsed = time.time() - start
        print(f"Eb/N0 {ebn0:.2f} dB  frames {arguments.frames}  success {successes}  correct {correct}"
              f"  iterations mean {np.mean(iterations):.2f} max {max(iterations)}"
              f"  {elapsed / max(1, sum(iterations)) * 1000:.1f} ms/iteration")
    return 0


if __name__ == "__main__":
    sys.exit(main())
