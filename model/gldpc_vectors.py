#!/usr/bin/env python3
# ==============================================================================
# gldpc_vectors.py    Decoder test vectors for the testbench
# ==============================================================================

import argparse
import pathlib
import sys
import time
from dataclasses import dataclass
from typing import Callable, Optional

import numpy as np

import gldpc_code as code
import gldpc_model as model

CHANNELS      = 4
RATE_FRAMES   = 200
SENTINEL      = "f" * 32


# ==============================================================================
# Cases
# ==============================================================================

@dataclass
class Case:
    name:       str
    ebn0:       float
    low:        int
    iter_max:   int
    codewords:  int
    accept:     Callable
    purpose:     str
    probe_lane:  Optional[int] = None
    probe_entry: Optional[int] = None


def accept_clean(result, word):
    return result["success"] and result["iterations"] <= 4 and result["events"]["tied_decisions"] > 0


def accept_hard(result, word):
    return result["success"] and result["iterations"] >= 6


def accept_fail(result, word):
    return not result["success"]


def accept_any(result, word):
    return True


def accept_unlisted(result, word):
    return result["success"] and 1 <= result["events"]["unlisted_decisions"] <= 3


def accept_minus8(result, word):
    return result["success"]


def accept_cap_clean(result, word):
    return (not result["success"] and result["clean"][-1]
            and result["kinds"][-1] == "normal" and np.array_equal(result["decoded"], word))


def accept_last_pattern(result, word):
    return not result["success"] and not np.array_equal(result["decoded"], result["without_last_pattern"])


def accept_old_best(result, word):
    return not result["success"] and not np.array_equal(result["decoded"], result["without_old_best"])


CASES = (
    Case("clean",        6.00, -7, 16, 5, accept_clean,
         "back-to-back codewords that converge in three or four iterations"),
    Case("hard",         4.25, -7, 16, 2, accept_hard,
         "codewords that need six or more iterations and converge"),
    Case("fail",         3.75, -7,  4, 2, accept_fail,
         "codewords that reach an iteration cap of 4 and end with failure"),
    Case("zero",         None, -7, 16, 1, accept_any,
         "all-zero LLRs: every prior is 0, every best metric ties, the word decodes to zeros"),
    Case("unlisted",     7.00, -7, 16, 1, accept_unlisted,
         "a decision that locates a bit outside the list in one to three subcodes"),
    Case("minus8",       5.00, -8, 16, 1, accept_minus8,
         "channel LLRs clamped to -8..7, so -8 appears"),
    Case("cap_clean",    5.50, -7,  3, 1, accept_cap_clean,
         "the cap ends decoding after a clean normal iteration, before its check iteration"),
    Case("cap_zero",     6.00, -7,  0, 1, accept_any,
         "iter_max 0 acts as 1: one normal iteration, then failure"),
    Case("last_pattern", 4.15, -7, 24, 1, accept_last_pattern,
         "a failing decode at cap 24 whose final word changes when lane 13 writes back without pattern 15",
         probe_lane=13),
    Case("old_best",     3.75, -7,  4, 1, accept_old_best,
         "a failing decode at cap 4 whose final word changes when lane 9 drops a superseded best as competitor of entry 3",
         probe_lane=9, probe_entry=3),
)


# ==============================================================================
# Hex formats
# ==============================================================================

def llr_lines(llr):
    nibbles = (np.asarray(llr, dtype=np.int64) & 15).reshape(512, 32)[:, ::-1]
    return ["".join(f"{v:x}" for v in row) for row in nibbles]


def result_lines(decoded):
    bits = np.asarray(decoded, dtype=np.int64).reshape(256, 16, 4)
    nibbles = (bits << np.arange(4)).sum(axis=2)[:, ::-1]
    return ["".join(f"{v:x}" for v in row) for row in nibbles]


def summary_line(fields):
    layout = (
        ("case",            8),
        ("codeword",        8),
        ("list_size",       8),
        ("iter_max",        8),
        ("iterations",      8),
        ("success",         8),
        ("channel",         8),
        ("turnaround",      8),
        ("longest_cycles",  16),
        ("stall_cycles",    16),
        ("unlisted",        16),
        ("file",            16),
    )
    value = 0
    for name, width in layout:
        field = min(int(fields[name]), (1 << width) - 1)
        value = (value << width) | field
    return f"{value:032x}"


def write_file(path, header, lines):
    path.write_text("\n".join(header + lines) + "\n")


# ==============================================================================
# Generation
# ==============================================================================

def decode_without_last_pattern(llr, iter_max, list_size, lane):
    """Decode as if one lane took its write-back result before the last pattern's update."""
    full_chase = model.chase
    last = model.PATTERNS - 1

    def chase(syndrome, parity, list_position, list_magnitude, size):
        result = full_chase(syndrome, parity, list_position, list_magnitude, size)
        valid = result["valid"].copy()
        valid[lane, last] = False
        metric = np.where(valid, result["metric"], model.METRIC_NONE)
        flipped = result["flipped"]
        best = np.argmin(metric, axis=1)
        lanes = np.arange(best.size)
        result.update({
            "best":          best,
            "best_metric":   metric[lanes, best],
            "best_flip":     flipped[lanes, best],
            "best_unlisted": result["unlisted"][lanes, best],
            "best_location": result["location"][lanes, best],
            "metric_zero":   np.where(valid[:, :, None] & ~flipped, metric[:, :, None], model.METRIC_NONE).min(axis=1),
            "metric_one":    np.where(valid[:, :, None] & flipped, metric[:, :, None], model.METRIC_NONE).min(axis=1),
            "valid":         valid,
            "metric":        metric,
        })
        return result

    # The model looks its evaluation up by name, so it is swapped for this one decode
    model.chase = chase
    try:
        return model.decode(llr, iter_max, list_size)
    finally:
        model.chase = full_chase


def decode_without_old_best(llr, iter_max, list_size, lane, entry):
    """Decode as if one lane, when a pattern becomes the best, kept its old competitor of one entry instead of
    taking the superseded best, in the order in which the lane evaluates the patterns."""
    full_chase = model.chase

    def chase(syndrome, parity, list_position, list_magnitude, size):
        result = full_chase(syndrome, parity, list_position, list_magnitude, size)
        valid = result["valid"][lane]
        metric = result["metric"][lane]
        flipped = result["flipped"][lane]
        best = model.METRIC_NONE
        best_flip = None
        rival = np.full(size, model.METRIC_NONE, dtype=np.int64)
        for t in range(model.PATTERNS):
            if not valid[t]:
                continue
            if metric[t] < best:
                if best_flip is not None:
                    differ = flipped[t] != best_flip
                    differ[entry] = False
                    rival[differ] = best
                best = metric[t]
                best_flip = flipped[t].copy()
            else:
                closer = (flipped[t] != best_flip) & (metric[t] < rival)
                rival[closer] = metric[t]
        zero = result["metric_zero"].copy()
        one = result["metric_one"].copy()
        zero[lane] = np.where(best_flip, rival, zero[lane])
        one[lane] = np.where(best_flip, one[lane], rival)
        result.update({"metric_zero": zero, "metric_one": one})
        return result

    model.chase = chase
    try:
        return model.decode(llr, iter_max, list_size)
    finally:
        model.chase = full_chase


def generate_codeword(case, seed, tables, list_size):
    rng = np.random.default_rng(seed)
    if case.ebn0 is None:
        word = np.zeros(code.BITS, dtype=np.uint8)
        llr = np.zeros(code.BITS, dtype=np.int64)
    else:
        word = model.random_codeword(rng, tables)
        llr = model.channel(word, case.ebn0, rng, case.low)
    result = model.decode(llr, case.iter_max, list_size)
    if case.probe_lane is not None and case.probe_entry is None and not result["success"]:
        probe = decode_without_last_pattern(llr, case.iter_max, list_size, case.probe_lane)
        result["without_last_pattern"] = probe["decoded"]
    if case.probe_entry is not None and not result["success"]:
        probe = decode_without_old_best(llr, case.iter_max, list_size, case.probe_lane, case.probe_entry)
        result["without_old_best"] = probe["decoded"]
    return word, llr, result


def frame_success_rate(case, base_seed, tables, list_size, frames):
    """Successes at the case's cap and at iter_max 16, correct words, mean iterations, failed checks."""
    uncapped = Case(case.name, case.ebn0, case.low, 16, 1, accept_any, case.purpose)
    successes = 0
    successes_16 = 0
    correct = 0
    iterations = []
    check_failed = 0
    for n in range(frames):
        seed = base_seed * 1_000_000 + 500_000 + n
        word, llr, result = generate_codeword(case, seed, tables, list_size)
        successes += result["success"]
        correct += bool(np.array_equal(result["decoded"], word))
        iterations.append(result["iterations"])
        check_failed += result["events"]["check_failed"]
        if case.iter_max != 16:
            result = generate_codeword(uncapped, seed, tables, list_size)[2]
            check_failed += result["events"]["check_failed"]
        successes_16 += result["success"]
    return successes, successes_16, correct, float(np.mean(iterations)), check_failed


def generate(out, base_seed, list_size, rate_frames):
    tables = code.encoder_tables()
    out.mkdir(parents=True, exist_ok=True)
    for stale in list(out.glob("cw_*_llr.hex")) + list(out.glob("cw_*_result.hex")):
        stale.unlink()

    records = []
    file_number = 0
    for case_number, case in enumerate(CASES):
        seed = base_seed * 1000 + 100 * case_number
        for codeword in range(case.codewords):

            # search for a codeword that shows the case
            attempts = 0
            while True:
                word, llr, result = generate_codeword(case, seed, tables, list_size)
                seed += 1
                attempts += 1
                if case.accept(result, word):
                    break
                if attempts > 200:
                    raise RuntimeError(f"case {case.name}: no codeword found")
            codeword_seed = seed - 1

            channel = file_number % CHANNELS
            header = [f"// written by model/gldpc_vectors.py, seed {codeword_seed}, LIST_SIZE {list_size}",
                      f"// case {case.name}, codeword {codeword}, channel {channel}"]
            write_file(out / f"cw_{file_number:03d}_llr.hex", header, llr_lines(llr))
            write_file(out / f"cw_{file_number:03d}_result.hex", header, result_lines(result["decoded"]))

            records.append({
                "case":             case_number,
                "case_name":        case.name,
                "codeword":         codeword,
                "list_size":        list_size,
                "iter_max":         case.iter_max,
                "iterations":       result["iterations"],
                "success":          result["success"],
                "channel":          channel,
                "turnaround":       result["turnaround"],
                "longest_cycles":   result["longest_cycles"],
                "stall_cycles":     result["stall_cycles"],
                "unlisted":         result["events"]["unlisted_decisions"],
                "file":             file_number,
                "seed":             codeword_seed,
                "attempts":         attempts,
                "kinds":            "".join(k[0] for k in result["kinds"]),
                "events":           result["events"],
                "minus8":           int(np.count_nonzero(llr == -8)),
                "channel_errors":   int(np.count_nonzero((llr < 0) != word.astype(bool))),
                "decoded_errors":   int(np.count_nonzero(result["decoded"] != word)),
            })
            file_number += 1

    header = [f"// written by model/gldpc_vectors.py, seed {base_seed}, LIST_SIZE {list_size}"]
    lines = [summary_line(r) for r in records] + [SENTINEL]
    write_file(out / "cases.hex", header, lines)

    # A case picked for one lane's behaviour says nothing about its channel
    rates = []
    for case in CASES:
        if case.ebn0 is None or rate_frames == 0 or case.probe_lane is not None:
            continue
        rates.append((case,) + frame_success_rate(case, base_seed, tables, list_size, rate_frames))

    (out / "README.rst").write_text(readme(base_seed, list_size, records, rates, rate_frames))
    return records, rates


# ==============================================================================
# Case description
# ==============================================================================

def table(rows):
    widths = [max(len(str(row[i])) for row in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * w for w in widths)
    text = [rule, "  ".join(f"{str(v):{w}s}" for v, w in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        text.append("  ".join(f"{str(v):{w}s}" for v, w in zip(row, widths)).rstrip())
    text.append(rule)
    return "\n".join(text)


def readme(base_seed, list_size, records, rates, rate_frames):
    text = [f".. written by model/gldpc_vectors.py, seed {base_seed}, LIST_SIZE {list_size}", ""]
    text += [
        "Decoder test vectors",
        "====================",
        "",
        "These files hold channel LLRs and expected results of the reference model for",
        f"LIST_SIZE {list_size}. They are regenerated with",
        f"``python3 model/gldpc_vectors.py --out tests/cases --list-size {list_size}``",
        "and must be regenerated when LIST_SIZE changes. Every file opens with a ``//``",
        "comment line that ``$readmemh`` skips.",
        "",
        "1. Files",
        "--------",
        "",
        "Each codeword NNN (000, 001, ...) has two files, described in this table.",
        "",
        table([
            ("file", "lines", "content"),
            ("``cw_NNN_llr.hex``", "512 x 128 bit", "LLR beat n, bits [4j+3:4j] = LLR of bit 32n+j"),
            ("``cw_NNN_result.hex``", "256 x 64 bit", "result beat k, bit j = decoded bit 64k+j"),
            ("``cases.hex``", "128 bit", "one summary word per codeword, then all ones"),
        ]),
        "",
        "Result beats hold the decoded word also when decoding fails. The summary word of",
        "codeword NNN is line NNN of ``cases.hex`` and holds the fields below. A word of",
        "all ones ends the list.",
        "",
        table([
            ("bits", "field"),
            ("[127:120]", "case number (table in section 2)"),
            ("[119:112]", "codeword number within the case"),
            ("[111:104]", "LIST_SIZE the expected values were computed with"),
            ("[103:96]", "iter_max to write to CONTROL[5:0]"),
            ("[95:88]", "iterations run, RESULT[5:0]"),
            ("[87:80]", "1 for success, RESULT[8]; fail mark on the result beats when 0"),
            ("[79:72]", "channel of the tags, RESULT[19:16]"),
            ("[71:64]", "longest turnaround, PERF_TURN[5:0]"),
            ("[63:48]", "longest iteration in cycles, PERF_ITER[11:0]"),
            ("[47:32]", "stall cycles, PERF_TURN[31:16]"),
            ("[31:16]", "decisions that located a bit outside the list (for information)"),
            ("[15:0]", "codeword number NNN of the files"),
        ]),
        "",
        "Channels are 0 to 3, so every codeword is taken by instance 0. A testbench for",
        "another instance replaces channel bits [3:2] with its instance number.",
        "",
        "2. Cases",
        "--------",
        "",
        "The cases, their channels and their expected outcome are listed in this table.",
        "Iteration kinds are n for normal and c for check iterations.",
        "",
    ]
    rows = [("case", "number", "codeword", "Eb/N0 dB", "iter_max", "kinds", "success",
             "stalls", "longest")]
    for r in records:
        case = CASES[r["case"]]
        ebn0 = "-" if case.ebn0 is None else f"{case.ebn0:.2f}"
        rows.append((r["case_name"], r["case"], f"{r['file']:03d}", ebn0, r["iter_max"], r["kinds"],
                     int(r["success"]), r["stall_cycles"], r["longest_cycles"]))
    text += [table(rows), ""]
    text += ["The purpose of each case is given in this table.", ""]
    text += [table([("case", "purpose")] + [(c.name, c.purpose) for c in CASES]), ""]
    for case in CASES:
        if case.probe_entry is not None:
            text += [
                f"The {case.name} codeword is accepted only when the model, decoding it again with",
                f"lane {case.probe_lane} keeping its old competitor of list entry {case.probe_entry} when a pattern",
                "becomes the best, instead of the superseded best, ends with another word. A lane",
                "whose competitor update misses the old best is then seen at the result beats.",
                "The fifteen codewords before it show no such difference in this lane and entry.",
                "",
            ]
            continue
        if case.probe_lane is None:
            continue
        text += [
            f"The {case.name} codeword is accepted only when the model, decoding it again with",
            f"pattern 15 left out of lane {case.probe_lane}'s decisions and competitors, ends with another",
            "word. A lane that loads its write-back state before its last pattern is then seen",
            "at the result beats. A random codeword rarely shows this in a given lane, so the",
            f"case covers lane {case.probe_lane} alone.",
            "",
        ]

    text += [
        "3. Case statistics",
        "------------------",
        "",
        "The reference model counts the events below for each codeword. A located bit",
        "outside the list is a decision whose Hamming location is not a listed position,",
        "so the write-back gives that bit the default magnitude against its prior. The",
        "channel errors are hard decisions of the LLRs that differ from the transmitted",
        "codeword, and the decoded errors are those left in the result.",
        "",
    ]
    rows = [("codeword", "case", "seed", "unlisted", "unlisted patterns", "ties", "opposing",
             "saturated", "check failed", "-8 LLRs", "channel errors", "decoded errors")]
    for r in records:
        e = r["events"]
        rows.append((f"{r['file']:03d}", r["case_name"], r["seed"], e["unlisted_decisions"],
                     e["unlisted_patterns"], e["tied_decisions"], e["opposing_extrinsic"],
                     e["extrinsic_saturated"], e["check_failed"], r["minus8"], r["channel_errors"],
                     r["decoded_errors"]))
    text += [table(rows), ""]
    rate_checks = sum(r[5] for r in rates)
    text += [
        "Unlisted patterns counts valid test patterns with an unlisted location, ties counts",
        "subcodes whose best metric is also reached by a later pattern with another",
        "decision, opposing counts listed extrinsics whose sign opposes the decision, and",
        "saturated counts extrinsic magnitudes clipped to 31. No posterior or prior reaches",
        "the 8-bit saturation, because a posterior is the channel LLR plus two extrinsics",
        "of at most 31 each (at most 70 in magnitude).",
        "",
    ]
    failed_checks = sum(r["events"]["check_failed"] for r in records)
    text += [f"The codewords here have {failed_checks} check iterations that are not clean."]
    if rates:
        text += [f"The random codewords of section 4 had {rate_checks}."]
    text += [
        "The path from a failed check iteration back to a normal one is covered by the",
        "model's unit tests.",
        "",
    ]

    if rates:
        text += [
            "4. Frame success rates",
            "----------------------",
            "",
            f"The rates below were measured with the reference model over {rate_frames} random",
            "codewords at the channel of each case, with the case's iteration cap and with",
            "the reset value of the cap (16).",
            "",
        ]
        rows = [("case", "Eb/N0 dB", "iter_max", "success", "correct word", "mean iterations",
                 "success, cap 16")]
        for case, successes, successes_16, correct, mean, checks in rates:
            rows.append((case.name, f"{case.ebn0:.2f}", case.iter_max, f"{successes}/{rate_frames}",
                         f"{correct}/{rate_frames}", f"{mean:.2f}", f"{successes_16}/{rate_frames}"))
        text += [table(rows), ""]
    return "\n".join(text)


# ==============================================================================
# Command line
# ==============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("tests/cases"))
    parser.add_argument("--list-size", type=int, default=model.LIST_DEFAULT)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rate-frames", type=int, default=RATE_FRAMES)
    arguments = parser.parse_args()

    start = time.time()
    records, rates = generate(arguments.out, arguments.seed, arguments.list_size, arguments.rate_frames)
    for r in records:
        print(f"cw_{r['file']:03d}  {r['case_name']:12s} seed {r['seed']:6d}  kinds {r['kinds']:18s}"
              f" success {int(r['success'])}  stalls {r['stall_cycles']:5d}  longest {r['longest_cycles']}"
              f"  unlisted {r['unlisted']}")
    for case, successes, successes_16, correct, mean, checks in rates:
        print(f"rate {case.name:12s} Eb/N0 {case.ebn0:.2f} dB  iter_max {case.iter_max:2d}"
              f"  success {successes}/{arguments.rate_frames}  correct {correct}  mean iterations {mean:.2f}"
              f"  success at cap 16 {successes_16}  failed checks {checks}")
    print(f"elapsed {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
