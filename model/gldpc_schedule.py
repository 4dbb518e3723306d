#!/usr/bin/env python3
# ==============================================================================
# gldpc_schedule.py    Cycle schedule of reads, writes and stalls
# ==============================================================================

import argparse
import sys

import gldpc_code as code

TURNAROUND      = 29
ITERATION_LIMIT = 2150
STALL_LIMIT     = 64

PREVIOUS = [code.previous_visit(0, q) for q in range(code.POSITIONS)]


# ==============================================================================
# Simulation
# ==============================================================================

def new_counts():
    return {
        "cycles":       0,
        "hazard_1":     0,
        "hazard_2":     0,
        "bank":         0,
        "forward_1":    0,
        "forward_2":    0,
        "turnaround":   0,
    }


def simulate(kinds, turnaround=TURNAROUND, trace=None):
    """Per-iteration counts for a codeword decoded with the given iteration kinds.

    kinds holds "normal" or "check" per iteration run. Stalls and forwards are
    charged to the iteration of the read. An iteration's cycles run from its
    layer 0 first read to the next one; the last iteration ends one cycle after
    its final read, because reads past the end are discarded. When trace is a
    list, every stall and forward is appended to it as (layer, position, event).
    """
    layers = 16 * len(kinds)
    write_start = {}
    first_read = []
    t = 0
    counts = [new_counts() for _ in kinds]
    for n in range(layers):
        iteration = n // 16
        tally = counts[iteration]
        writing = [w for w in (n - 2, n - 1) if w in write_start]
        for q in range(code.POSITIONS):
            d, p = PREVIOUS[q]
            while True:

                # write in flight this cycle
                write_bank = None
                for w in writing:
                    offset = t - write_start[w]
                    if 0 <= offset < code.POSITIONS:
                        if write_bank is not None:
                            raise RuntimeError(f"write streams overlap at cycle {t}")
                        write_bank = offset % code.BANKS

                # hazard against the previous visit
                hazard = None
                if n - d in write_start:
                    write_cycle = write_start[n - d] + p
                    if write_cycle >= t:
                        if d not in (1, 2):
                            raise RuntimeError(f"distance {d} in flight at layer {n}, position {q}")
                        if write_cycle == t + 1:
                            hazard = "forward"
                        else:
                            hazard = "stall"

                # A forward candidate that meets a write in its bank is retried like any
                # read, and then stalls once more on the hazard because W = t.
                if hazard == "stall":
                    event, key = f"hazard stall d{d}", f"hazard_{d}"
                elif write_bank == q % code.BANKS:
                    event, key = "bank stall", "bank"
                elif hazard == "forward":
                    event, key = f"forward d{d}", f"forward_{d}"
                else:
                    event, key = None, None
                if key is not None:
                    tally[key] += 1
                if trace is not None and event is not None:
                    trace.append((n, q, event))
                if key is None or key.startswith("forward"):
                    break
                t += 1

            if q == 0 and n % 16 == 0:
                first_read.append(t)
            last_read = t
            t += 1

        if kinds[iteration] == "normal":
            write_start[n] = last_read + turnaround
            tally["turnaround"] = max(tally["turnaround"], turnaround)

    first_read.append(last_read + 1)
    for k, tally in enumerate(counts):
        tally["cycles"] = first_read[k + 1] - first_read[k]
    return counts


def stalls(tally):
    return tally["hazard_1"] + tally["hazard_2"] + tally["bank"]


def summary(kinds):
    """Stall figure and longest iteration of one codeword's decode."""
    counts = simulate(kinds)
    return {
        "stall_cycles":     sum(stalls(c) for c in counts),
        "longest_cycles":   max(c["cycles"] for c in counts),
        "turnaround":       max(c["turnaround"] for c in counts),
        "iterations":       counts,
    }


# ==============================================================================
# Generator report
# ==============================================================================

def table(kinds):
    counts = simulate(kinds)
    header = ("iteration", "kind", "cycles", "hazard d1", "hazard d2", "bank", "stalls",
              "forward d1", "forward d2", "turnaround")
    lines = ["  ".join(f"{h:>10s}" for h in header)]
    for k, c in enumerate(counts):
        row = (k, kinds[k], c["cycles"], c["hazard_1"], c["hazard_2"], c["bank"], stalls(c),
               c["forward_1"], c["forward_2"], c["turnaround"])
        lines.append("  ".join(f"{v:>10}" for v in row))
    return counts, lines


def report(iterations=3):
    lines = [f"turnaround {TURNAROUND} cycles, {iterations} normal iterations from an idle start", ""]
    counts, rows = table(["normal"] * iterations)
    lines += rows + [""]
    quiet = all(c["cycles"] == 16 * code.POSITIONS + stalls(c) for c in counts)
    lines.append("first read of layer 0 stalled: " + ("never" if quiet else "yes"))
    lines.append("")

    # check iteration after a normal one
    lines.append("a check iteration still waits for the write-back of the normal iteration before it")
    lines += table(["normal", "normal", "check"])[1] + [""]

    # events of a steady pair of layers
    trace = []
    simulate(["normal"] * 2, trace=trace)
    lines.append("events of iteration 1, layers 0 and 1 (the pattern repeats every two layers)")
    for n, q, event in trace:
        if n in (16, 17):
            lines.append(f"  layer {n % 16:2d}  position {q:3d}  {event}")
    lines.append("")

    # hazard columns of the order
    lines.append("positions whose previous visit is one or two layers back")
    for q in range(code.POSITIONS):
        d, p = PREVIOUS[q]
        if d in (1, 2):
            role, k = code.ORDER[q // 4]
            lines.append(f"  position {q:3d}  {role}{k:<3d} distance {d}  previous position {p:3d}")
    lines.append("")

    # requirements
    checks = [
        ("all stalls <= 64 per iteration", all(stalls(c) <= STALL_LIMIT for c in counts)),
        ("iteration <= 2150 cycles", all(c["cycles"] <= ITERATION_LIMIT for c in counts)),
        ("forwards in every iteration",
         all(c["forward_1"] + c["forward_2"] > 0 for c in counts)),
        ("stalls in every iteration", all(stalls(c) > 0 for c in counts)),
        ("hazard with the layer two back",
         any(c["hazard_2"] + c["forward_2"] > 0 for c in counts)),
    ]
    for name, passed in checks:
        lines.append(f"{'PASS' if passed else 'FAIL'}  {name}")
    return lines, all(passed for _, passed in checks)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="store_true")
    parser.add_argument("--iterations", type=int, default=3)
    parser.add_argument("--kinds", help="iteration kinds, n for normal and c for check, e.g. nncn")
    arguments = parser.parse_args()

    if arguments.kinds:
        kinds = ["normal" if k == "n" else "check" for k in arguments.kinds]
        for k, c in enumerate(simulate(kinds)):
            print(k, kinds[k], c)
        return 0

    lines, passed = report(arguments.iterations)
    print("# written by python3 model/gldpc_schedule.py --report")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
