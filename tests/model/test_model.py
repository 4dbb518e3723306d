# ==============================================================================
# test_model.py    Unit tests of the reference decoder and code
# ==============================================================================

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
