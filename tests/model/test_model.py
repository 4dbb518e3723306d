# ==============================================================================
# test_model.py    Unit tests of the reference decoder and code
# ==============================================================================

import itertools
import pathlib
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import gldpc_code as code          # noqa: E402
import gldpc_model as model        # noqa: E402
import gldpc_schedule as schedule  # noqa: E402
import gldpc_vectors as vectors    # noqa: E402


CASES = pathlib.Path(__file__).resolve().parents[2] / "tests" / "cases"


# ==============================================================================
# Helpers
# ==============================================================================

def unsatisfied_subcodes(word):
    """Subcodes 16L + i whose positions holding 1 do not XOR to 0 or are odd in number."""
    bits = np.asarray(word, dtype=np.int64)[code.SUBCODE_BITS].reshape(code.SUBCODES, code.POSITIONS)
    syndrome = np.bitwise_xor.reduce(np.where(bits == 1, np.arange(code.POSITIONS), 0), axis=1)
    parity = bits.sum(axis=1) & 1
    return np.flatnonzero((syndrome != 0) | (parity != 0))


def assert_success_satisfies_subcodes(result):
    if result["success"]:
        failing = unsatisfied_subcodes(result["decoded"])
        assert failing.size == 0, f"success with {failing.size} of 256 subcodes unsatisfied, first {failing[:4]}"


@pytest.fixture(autouse=True)
def every_success_satisfies_subcodes(monkeypatch):
    """Every model decode in these tests that ends in success must give a word of all 256 subcodes."""
    decode = model.decode

    def checked(*arguments, **options):
        result = decode(*arguments, **options)
        assert_success_satisfies_subcodes(result)
        return result

    monkeypatch.setattr(model, "decode", checked)


def hex_lines(name):
    return [line.strip() for line in (CASES / name).read_text().splitlines()
            if line.strip() and not line.startswith("//")]


def case_summaries():
    """Fields of cases.hex that the decode depends on, one dictionary a codeword."""
    summaries = []
    for line in hex_lines("cases.hex"):
        value = int(line, 16)
        if value == (1 << 128) - 1:
            break
        summaries.append({
            "list_size":  (value >> 104) & 0xFF,
            "iter_max":   (value >> 96) & 0xFF,
            "iterations": (value >> 88) & 0xFF,
            "success":    bool((value >> 80) & 0xFF),
            "file":       value & 0xFFFF,
        })
    return summaries


def vector_llr(n):
    nibbles = [(int(line, 16) >> (4 * j)) & 15 for line in hex_lines(f"cw_{n:03d}_llr.hex") for j in range(32)]
    llr = np.array(nibbles, dtype=np.int64)
    return np.where(llr > 7, llr - 16, llr)


def vector_result(n):
    bits = [(int(line, 16) >> j) & 1 for line in hex_lines(f"cw_{n:03d}_result.hex") for j in range(64)]
    return np.array(bits, dtype=np.uint8)


SUMMARIES = case_summaries()


def flat_state(value):
    decoder = model.Decoder(np.zeros(code.BITS, dtype=np.int64))
    decoder.posterior[:] = value
    return decoder


def lane_bits(L, i):
    return code.SUBCODE_BITS[L, i]


def scalar_lane(posterior, old_extrinsic, list_size):
    """One subcode visit written out position by position and pattern by pattern."""
    keys = [128] * list_size
    entries = [None] * list_size
    syndrome = parity = posterior_syndrome = posterior_parity = 0
    priors = []
    for q in range(128):
        x = max(-127, min(127, posterior[q] - old_extrinsic[q]))
        priors.append(x)
        magnitude = abs(x)
        for j in range(list_size):
            if magnitude < keys[j]:
                keys.insert(j, magnitude)
                entries.insert(j, (magnitude, q, x < 0))
                keys.pop()
                entries.pop()
                break
        if x < 0:
            syndrome ^= q
            parity ^= 1
        if posterior[q] < 0:
            posterior_syndrome ^= q
            posterior_parity ^= 1

    best_metric = 1023
    best = None
    metric_zero = [1023] * list_size
    metric_one = [1023] * list_size
    for t in range(16):
        test_syndrome = syndrome
        test_parity = parity
        for b in range(4):
            if (t >> b) & 1:
                test_syndrome ^= entries[b][1]
                test_parity ^= 1
        if test_syndrome != 0 and test_parity == 0:
            continue
        located = test_parity == 1
        location = test_syndrome
        flips = [(j < 4 and (t >> j) & 1 == 1) ^ (located and location == entries[j][1])
                 for j in range(list_size)]
        unlisted = located and all(location != e[1] for e in entries)
        metric = sum(entries[j][0] for j in range(list_size) if flips[j])
        if unlisted:
            metric += entries[list_size - 1][0]
        if metric < best_metric:
            best_metric = metric
            best = (flips, unlisted, location)
        for j in range(list_size):
            if flips[j]:
                metric_one[j] = min(metric_one[j], metric)
            else:
                metric_zero[j] = min(metric_zero[j], metric)

    default = min(31, (3 * entries[list_size - 1][0]) >> 2)
    flips, unlisted, location = best
    extrinsic = {}
    for j, (magnitude, q, bit) in enumerate(entries):
        decided = bit ^ flips[j]
        competitor = metric_zero[j] if flips[j] else metric_one[j]
        if competitor == 1023:
            extrinsic[q] = (decided, default)
            continue
        difference = competitor - best_metric
        value = difference + magnitude if flips[j] else difference - magnitude
        extrinsic[q] = (decided if value >= 0 else not decided, min(31, (3 * abs(value)) >> 2))

    new_posterior = []
    signs = []
    for q, x in enumerate(priors):
        if q in extrinsic:
            sign, magnitude = extrinsic[q]
        elif unlisted and q == location:
            sign, magnitude = not (x < 0), default
        else:
            sign, magnitude = x < 0, default
        signs.append(sign)
        new_posterior.append(max(-127, min(127, x + (-magnitude if sign else magnitude))))
    words = ([e[1] for e in entries], [extrinsic[e[1]][1] for e in entries], default)
    clean = posterior_syndrome == 0 and posterior_parity == 0
    return new_posterior, signs, words, clean


# ==============================================================================
# Arithmetic
# ==============================================================================

def test_sat8():
    values = np.array([-1000, -128, -127, -1, 0, 1, 127, 128, 200])
    expected = np.array([-127, -127, -127, -1, 0, 1, 127, 127, 127])
    assert np.array_equal(model.sat8(values), expected)


@pytest.mark.parametrize("value, magnitude", [
    (0, 0), (1, 0), (2, 1), (3, 2), (4, 3), (5, 3), (-5, 3), (-3, 2),
    (40, 30), (41, 30), (42, 31), (43, 31), (-43, 31), (635, 31),
])
def test_extrinsic_rounding(value, magnitude):
    assert model.scale(np.array(value)) == magnitude


def test_second_review_case():
    decoder = flat_state(20)
    bits = lane_bits(0, 0)
    decoder.posterior[bits[[1, 2, 4]]] = 1
    decoder.posterior[bits[7]] = 12
    decoder.visit(0, first_iteration=True, write=True)

    entry = list(decoder.list_position[0, 0]).index(7)
    assert decoder.list_magnitude[0, 0, entry] == 2
    assert not decoder.sign[0, 0, 7]
    assert decoder.posterior[bits[7]] == 14
    assert list(decoder.posterior[bits[[1, 2, 4]]]) == [11, 11, 11]


# ==============================================================================
# Chase evaluation
# ==============================================================================

def test_tie_goes_to_lower_pattern():
    positions = np.array([[1, 2, 4, 7, 9, 10]])
    magnitudes = np.array([[5, 5, 5, 5, 9, 9]])
    result = model.chase(np.array([3]), np.array([0]), positions, magnitudes, 6)
    assert result["metric"][0, 1] == result["metric"][0, 4] == 10
    assert result["best"][0] == 1
    assert list(result["best_flip"][0]) == [True, True, False, False, False, False]
    assert result["best_metric"][0] == 10


def test_unlisted_location_metric():
    positions = np.array([[1, 2, 4, 8, 16, 32]])
    magnitudes = np.array([[1, 2, 3, 4, 5, 6]])
    result = model.chase(np.array([100]), np.array([1]), positions, magnitudes, 6)
    assert result["best"][0] == 0
    assert result["best_unlisted"][0]
    assert result["best_location"][0] == 100
    assert result["best_metric"][0] == 6
    assert not result["best_flip"][0].any()


def test_unlisted_location_write_back():
    llr = np.full(code.BITS, 7, dtype=np.int64)
    bits = lane_bits(0, 0)
    llr[bits[[1, 2, 4, 8, 16, 32]]] = [1, 2, 3, 4, 5, 6]
    llr[bits[100]] = -7
    decoder = model.Decoder(llr)
    decoder.visit(0, first_iteration=True, write=True)

    assert decoder.events["unlisted_decisions"] == 1
    assert decoder.posterior[bits[100]] == -3
    assert not decoder.sign[0, 0, 100]
    assert list(decoder.posterior[bits[[1, 16, 32, 50]]]) == [2, 9, 10, 11]
    assert decoder.list_default[0, 0] == 4


@pytest.mark.parametrize("list_size", [5, 6, 7, 8])
def test_layer_matches_scalar_lane(list_size):
    rng = np.random.default_rng(list_size)
    decoder = model.Decoder(np.zeros(code.BITS, dtype=np.int64), list_size)
    decoder.posterior[:] = rng.integers(-70, 71, code.BITS)
    decoder.posterior[rng.integers(0, code.BITS, 2000)] = rng.integers(-3, 4, 2000)
    decoder.sign[:] = rng.integers(0, 2, decoder.sign.shape).astype(bool)
    for L in range(code.LAYERS):
        for i in range(code.LANES):
            decoder.list_position[L, i] = rng.choice(128, list_size, replace=False)
    decoder.list_magnitude[:] = rng.integers(0, 32, decoder.list_magnitude.shape)
    decoder.list_default[:] = rng.integers(0, 32, decoder.list_default.shape)

    for L, first in ((3, False), (9, True)):
        before = decoder.posterior.copy()
        old = np.zeros((code.LANES, code.POSITIONS), dtype=np.int64) if first else decoder.old_extrinsic(L)
        clean = decoder.visit(L, first_iteration=first, write=True)
        lanes_clean = True
        for i in range(code.LANES):
            bits = lane_bits(L, i)
            posterior, signs, words, lane_clean = scalar_lane(list(before[bits]), list(old[i]), list_size)
            lanes_clean &= lane_clean
            assert list(decoder.posterior[bits]) == posterior
            assert list(decoder.sign[L, i]) == signs
            assert list(decoder.list_position[L, i]) == words[0]
            assert list(decoder.list_magnitude[L, i]) == words[1]
            assert decoder.list_default[L, i] == words[2]
        assert clean == lanes_clean


# ==============================================================================
# Iteration control
# ==============================================================================

def test_clean_normal_iteration_is_not_success():
    # Layer 15's old extrinsics turn four clean posteriors (16 + 12 after their other layer)
    # into priors of -3 that form a codeword of subcode (15, 0), so its write-back flips them
    # after every subcode has read clean
    decoder = flat_state(16)
    decoder.list_position[:] = np.arange(6)
    decoder.list_magnitude[15, 0, :4] = 31

    clean = decoder.iteration(first_iteration=False, write=True)
    assert clean
    assert model.next_step("normal", clean) == "check"
    assert np.count_nonzero(decoder.decoded()) == 4
    assert not code.syndrome_ok(decoder.decoded())

    clean = decoder.iteration(first_iteration=False, write=False)
    assert not clean
    assert model.next_step("check", clean) == "normal"
    assert model.next_step("check", True) == "success"


def test_cap_counts_check_iterations():
    zero = np.zeros(code.BITS, dtype=np.int64)
    for iter_max, success, iterations in ((0, False, 1), (1, False, 1), (2, True, 2), (16, True, 2)):
        result = model.decode(zero, iter_max)
        assert (result["success"], result["iterations"]) == (success, iterations)
        assert result["kinds"] == ["normal", "check"][:iterations]


def test_llr_range_and_list_size():
    llr = np.full(code.BITS, -8, dtype=np.int64)
    model.Decoder(llr)
    with pytest.raises(ValueError):
        model.Decoder(llr - 1)
    with pytest.raises(ValueError):
        model.Decoder(np.full(code.BITS, 8, dtype=np.int64))
    for size in (4, 9):
        with pytest.raises(ValueError):
            model.Decoder(np.zeros(code.BITS, dtype=np.int64), size)


# ==============================================================================
# Code, encoder and schedule
# ==============================================================================

def test_code_self_check():
    results = {name: (passed, detail) for name, passed, detail in code.self_check()}
    assert all(passed for passed, _ in results.values())
    assert results["rank of H over GF(2)"][1].startswith("2045 of 2048")


def test_encoder_gives_codewords():
    rng = np.random.default_rng(3)
    tables = code.encoder_tables()
    word = model.random_codeword(rng, tables)
    assert code.syndrome_ok(word)
    word[rng.integers(0, code.BITS)] ^= 1
    assert not code.syndrome_ok(word)


# ==============================================================================
# Subcodes of every success
# ==============================================================================

@pytest.mark.parametrize("n", range(len(SUMMARIES)))
def test_vector_decodes_to_its_result(n):
    summary = SUMMARIES[n]
    assert summary["file"] == n
    result = model.decode(vector_llr(n), summary["iter_max"], summary["list_size"])
    assert (result["success"], result["iterations"]) == (summary["success"], summary["iterations"])
    assert np.array_equal(result["decoded"], vector_result(n))
    if result["success"]:
        assert unsatisfied_subcodes(result["decoded"]).size == 0


def test_vectors_hold_successes():
    assert sum(summary["success"] for summary in SUMMARIES) >= 10


def test_subcode_check_fails_on_a_corrupted_word():
    summary = SUMMARIES[0]
    result = model.decode(vector_llr(0), summary["iter_max"], summary["list_size"])
    assert result["success"]

    bit = 12345
    corrupted = dict(result, decoded=result["decoded"].copy())
    corrupted["decoded"][bit] ^= 1
    layers, lanes, _ = np.nonzero(code.SUBCODE_BITS == bit)
    assert list(unsatisfied_subcodes(corrupted["decoded"])) == sorted(16 * layers + lanes)
    with pytest.raises(AssertionError, match="2 of 256 subcodes unsatisfied"):
        assert_success_satisfies_subcodes(corrupted)


def test_schedule_steady_iteration():
    counts = schedule.simulate(["normal"] * 3)
    first, steady = counts[0], counts[1]
    assert (first["hazard_1"] + first["hazard_2"], first["bank"], first["cycles"]) == (51, 8, 2107)
    assert (steady["hazard_2"], steady["hazard_1"], steady["bank"]) == (48, 8, 8)
    assert (steady["forward_1"], steady["forward_2"], steady["cycles"]) == (64, 64, 2112)


@pytest.mark.parametrize("kinds", ["n", "nc", "nnnc", "nnncnnc", "nnnn"])
def test_first_read_of_an_iteration_never_stalls(kinds):
    counts = schedule.simulate(["normal" if k == "n" else "check" for k in kinds])
    for c in counts:
        assert c["cycles"] == 2048 + schedule.stalls(c)


# ==============================================================================
# Invariants behind logic that no port can exercise
# ==============================================================================

# LLRs of -8 to 7 with one extrinsic of at most 31 for a prior, two for a posterior
PRIOR_RANGE     = (-39, 38)
POSTERIOR_RANGE = (-70, 69)
METRIC_LIMIT    = 256

# The write-back reads prior word r at T - 7 + 2r cycles after its layer's last read. A pair write
# lands a few cycles after its read at the bank, well inside the required gap.
PRIOR_READ_BACK = schedule.TURNAROUND - 7
READ_BACK_GAP   = 64

WATCHED = {}


def watched_decode(n):
    """Decode vector n once and keep the ranges and counts that the RTL's unreachable logic depends on."""
    if n in WATCHED:
        return WATCHED[n]
    summary = SUMMARIES[n]
    seen = {"prior": [0, 0], "posterior": [0, 0], "metric": 0, "alone": 0, "visits": 0}
    chase, extrinsic, visit = model.chase, model.extrinsic, model.Decoder.visit

    def watched_chase(*arguments):
        result = chase(*arguments)
        valid = result["metric"][result["valid"]]
        seen["metric"] = max(seen["metric"], int(valid.max()))
        return result

    def watched_extrinsic(*arguments):
        values = extrinsic(*arguments)
        seen["alone"] += int(values[4][:, :model.CHASE_BITS].sum())
        return values

    def watched_visit(decoder, L, first_iteration, write):
        bits = code.SUBCODE_BITS[L]
        old = 0 if first_iteration else decoder.old_extrinsic(L)
        prior = decoder.posterior[bits] - old
        seen["prior"] = [min(seen["prior"][0], int(prior.min())), max(seen["prior"][1], int(prior.max()))]
        clean = visit(decoder, L, first_iteration, write)
        seen["posterior"] = [min(seen["posterior"][0], int(decoder.posterior.min())),
                             max(seen["posterior"][1], int(decoder.posterior.max()))]
        seen["visits"] += 1
        return clean

    model.chase, model.extrinsic, model.Decoder.visit = watched_chase, watched_extrinsic, watched_visit
    try:
        result = model.decode(vector_llr(n), summary["iter_max"], summary["list_size"])
    finally:
        model.chase, model.extrinsic, model.Decoder.visit = chase, extrinsic, visit
    seen["kinds"] = result["kinds"]
    seen["events"] = result["events"]
    WATCHED[n] = seen
    return seen


def test_every_tested_bit_has_a_competitor_for_any_list():
    # Only the linear relations among the syndrome and the four tested positions matter, so five-bit
    # positions cover every case, and a linear map takes any nonzero syndrome to 1. The patterns treat
    # the tested entries alike, so their order does not matter either.
    tested = np.array(list(itertools.combinations(range(32), model.CHASE_BITS)), dtype=np.int64)
    rows = np.repeat(tested, 4, axis=0)
    syndrome = np.tile([0, 0, 1, 1], len(tested))
    parity = np.tile([0, 1, 0, 1], len(tested))
    position = np.concatenate([rows, np.full((len(rows), 1), 64)], axis=1)
    magnitude = np.tile(np.arange(1, 6), (len(rows), 1))
    result = model.chase(syndrome, parity, position, magnitude, 5)
    alone = model.extrinsic(result, np.zeros_like(position, dtype=bool), magnitude, 5)[4]
    missing = np.flatnonzero(alone[:, :model.CHASE_BITS].any(axis=1))
    assert missing.size == 0, f"no competitor for positions {position[missing[0]]}, syndrome {syndrome[missing[0]]}"


# Every vector's iteration kinds, and a normal iteration after a failed check, which no vector holds
SCHEDULE_CASES = list(range(len(SUMMARIES))) + ["nncnnc"]


def case_kinds(case):
    if isinstance(case, str):
        return ["normal" if k == "n" else "check" for k in case]
    return watched_decode(case)["kinds"]


def read_timeline(kinds):
    """First cycle and read cycle of every (layer, position), rebuilt from the schedule's own trace."""
    trace = []
    schedule.simulate(kinds, trace=trace)
    stalled = {}
    forwards = []
    for n, q, event in trace:
        if event.startswith("forward"):
            forwards.append((n, q))
        else:
            stalled[(n, q)] = stalled.get((n, q), 0) + 1
    first, read = {}, {}
    t = 0
    for n in range(16 * len(kinds)):
        for q in range(code.POSITIONS):
            first[(n, q)] = t
            t += stalled.get((n, q), 0)
            read[(n, q)] = t
            t += 1
    return first, read, stalled, forwards


@pytest.mark.parametrize("n", range(len(SUMMARIES)))
def test_priors_and_posteriors_stay_below_saturation(n):
    # Prior = LLR + one extrinsic and posterior = LLR + two, so the sat8 clamps never act
    seen = watched_decode(n)
    assert seen["visits"] == 16 * len(seen["kinds"])
    assert PRIOR_RANGE[0] <= seen["prior"][0] and seen["prior"][1] <= PRIOR_RANGE[1], seen["prior"]
    assert POSTERIOR_RANGE[0] <= seen["posterior"][0] and seen["posterior"][1] <= POSTERIOR_RANGE[1], \
        seen["posterior"]
    assert seen["events"]["prior_saturated"] == 0
    assert seen["events"]["posterior_saturated"] == 0


@pytest.mark.parametrize("n", range(len(SUMMARIES)))
def test_metrics_below_256_and_tested_bits_have_competitors(n):
    seen = watched_decode(n)
    assert seen["metric"] < METRIC_LIMIT, f"valid pattern metric {seen['metric']}"
    assert seen["alone"] == 0, f"{seen['alone']} tested bits without a competitor"


@pytest.mark.parametrize("case", SCHEDULE_CASES)
def test_last_position_never_stalls(case):
    _, _, stalled, _ = read_timeline(case_kinds(case))
    late = sorted((layer, q) for layer, q in stalled if q == code.POSITIONS - 1)
    assert not late, f"position 127 stalls in layers {late[:4]}"


@pytest.mark.parametrize("case", SCHEDULE_CASES)
def test_forward_meets_its_write_in_the_read_bank(case):
    kinds = case_kinds(case)
    _, read, _, forwards = read_timeline(kinds)
    write_start = {layer: read[(layer, code.POSITIONS - 1)] + schedule.TURNAROUND
                   for layer in range(16 * len(kinds)) if kinds[layer // 16] == "normal"}
    for layer, q in forwards:
        d, p = schedule.PREVIOUS[q]
        assert write_start[layer - d] + p == read[(layer, q)] + 1, (layer, q)
        assert p % code.BANKS == q % code.BANKS, (layer, q)


@pytest.mark.parametrize("case", SCHEDULE_CASES)
def test_prior_word_read_back_before_two_layers_on(case):
    # A stall bubble at the lanes carries the position of the read that follows it, so its pair write
    # must land after the write-back two layers back has read that word of the shared prior bank
    kinds = case_kinds(case)
    first, read, _, _ = read_timeline(kinds)
    gap = min(first[(layer, q)] - (read[(layer - 2, code.POSITIONS - 1)] + PRIOR_READ_BACK + 2 * (q // 2))
              for layer in range(2, 16 * len(kinds)) for q in range(code.POSITIONS))
    assert gap >= READ_BACK_GAP, f"prior word read back only {gap} cycles before the layer two on reaches it"


def test_hex_packing():
    llr = np.zeros(code.BITS, dtype=np.int64)
    llr[32 * 5 + 3] = -8
    llr[32 * 5 + 31] = 7
    lines = vectors.llr_lines(llr)
    value = int(lines[5], 16)
    assert (value >> 12) & 15 == 8
    assert (value >> 124) & 15 == 7
    decoded = np.zeros(code.BITS, dtype=np.uint8)
    decoded[64 * 9 + 1] = 1
    assert int(vectors.result_lines(decoded)[9], 16) == 2
