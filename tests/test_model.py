# Lastovo-LDPC model and generator checks

import itertools
import pathlib
import subprocess
import sys

import numpy as np
import pytest

REPO = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(REPO / "model"))

import lastovo_model as model  # noqa: E402

GENERATED = ["rtl/lastovo_code_pkg.sv", "model/lastovo_code.py",
             "rtl/lastovo_sched_pkg.sv", "model/lastovo_schedule.py"]


@pytest.fixture(scope="module")
def code():
    return model.load_code()


@pytest.fixture(scope="module")
def decoder(code):
    return model.Decoder(code, model.load_schedule().ORDER)


def check_index(code, b, g, j):
    block_row = model.ROWS_PER_GROUP * g + int(code.row[b, g])
    return block_row * model.CIRCULANT + (j + int(code.shift[b, g])) % model.CIRCULANT


# Code construction

def test_row_weights_and_ordinals(code):
    assert code.shift.min() >= 0 and code.shift.max() < model.CIRCULANT
    for g in range(model.GROUPS):
        for r in range(model.ROWS_PER_GROUP):
            members = np.flatnonzero(code.row[:, g] == r)
            print(f"block row {4 * g + r}: {len(members)} circulants")
            assert len(members) == model.ROW_WEIGHT
            assert code.ordinal[members, g].tolist() == list(range(model.ROW_WEIGHT))


def test_no_four_cycle(code):
    for a, b in itertools.combinations(range(model.BLOCK_COLUMNS), 2):
        shared = [g for g in range(model.GROUPS) if code.row[a, g] == code.row[b, g]]
        differences = [(int(code.shift[a, g]) - int(code.shift[b, g])) % model.CIRCULANT for g in shared]
        assert len(set(differences)) == len(differences), f"4-cycle between block columns {a} and {b}"


def test_shift_parities_mixed(code):
    vectors = {tuple(int(s) % 2 for s in shift) for shift in code.shift}
    print(f"{len(vectors)} shift-parity vectors")
    assert vectors - {(0, 0, 0, 0), (1, 1, 1, 1)}


def test_rank(code):
    # Build the parity part as integers, one per check, for an elimination independent of the model
    rows = [0] * model.CHECKS
    for position, b in enumerate(range(model.PAYLOAD_COLUMNS, model.BLOCK_COLUMNS)):
        for g in range(model.GROUPS):
            for j in range(model.CIRCULANT):
                rows[check_index(code, b, g, j)] |= 1 << (position * model.CIRCULANT + j)
    basis = {}
    for value in rows:
        while value:
            top = value.bit_length() - 1
            if top not in basis:
                basis[top] = value
                break
            value ^= basis[top]
    print(f"rank of the parity columns: {len(basis)}")

    # Every group meets each variable once, so the rank of H is at most MAX_RANK
    assert len(basis) == model.MAX_RANK
    assert model.gf2_rank(code.parity_check()) == model.MAX_RANK


# Encoder and decoder

def test_encoded_codeword_satisfies_h(code):
    rng = np.random.default_rng(101)
    payload = rng.integers(0, 2, model.PAYLOAD_BITS, dtype=np.uint8)
    word = code.encode(payload)
    dense = code.parity_check()
    assert np.array_equal(word[:model.PAYLOAD_BITS], payload)
    assert not (dense.astype(np.int64) @ word % 2).any()
    assert not code.encode(np.zeros(model.PAYLOAD_BITS, dtype=np.uint8)).any()


def test_noiseless_codeword_converges_at_iteration_zero(code, decoder):
    rng = np.random.default_rng(102)
    word = code.encode(rng.integers(0, 2, model.PAYLOAD_BITS, dtype=np.uint8))
    codes = model.quantize(model.transmit(word, 0.0, rng))
    assert set(np.unique(codes).tolist()) <= {0, 7}
    result = decoder.decode(codes)
    print(f"status 0x{result.status:06x}")
    assert result.status == 1 << 20
    assert np.array_equal(result.hard, word)


def scalar_decode(code, order, codes, llr_table, offset, iterations):
    # Follow the column update one variable and one group at a time
    llr = model.llr_values(llr_table).tolist()
    summary = [[0, 0, 0, 0, 0, 0] for _ in range(model.CHECKS)]
    sign = [[0] * model.GROUPS for _ in range(model.VARIABLES)]
    hard = [0] * model.VARIABLES

    def column(b, init):
        for j in range(model.CIRCULANT):
            v = b * model.CIRCULANT + j
            entries = []
            for g in range(model.GROUPS):
                c = check_index(code, b, g, j)
                own = int(code.ordinal[b, g])
                entries.append((c, own, [15, 15, 0, 0, 0, 0] if init and own == 0 else list(summary[c])))
            messages = []
            for g, (c, own, (low, second, index, parity_sign, _, sec)) in enumerate(entries):
                if init:
                    messages.append(0)
                    continue
                magnitude = max(0, (second if index == own and not sec else low) - offset)
                messages.append(-magnitude if parity_sign ^ sign[v][g] else magnitude)
            total = max(-64, min(63, llr[codes[v]] + sum(messages)))
            new_hard = int(total < 0)
            old_hard = 0 if init else hard[v]
            for g, (c, own, (low, second, index, parity_sign, parity, sec)) in enumerate(entries):
                q = total - messages[g]
                new_sign = int(q < 0)
                x = min(abs(q), 15)
                old_sign = 0 if init else sign[v][g]
                if index == own and not sec:
                    low, second, sec = (second, x, 1) if x > second else (x, 15, 0)
                elif index == own:
                    low, second, sec = x, 15, 0
                elif x < low:
                    low, second, index, sec = x, low, own, 0
                elif x < second:
                    second = x
                    index = own if sec else index
                summary[c] = [low, second, index, parity_sign ^ old_sign ^ new_sign, parity ^ old_hard ^ new_hard,
                              sec]
                sign[v][g] = new_sign
            hard[v] = new_hard

    for b in range(model.BLOCK_COLUMNS):
        column(b, True)
    for _ in range(iterations):
        for b in order:
            column(b, False)
    return summary, sign, hard


@pytest.mark.parametrize("llr_table, offset", [(model.RESET_LLR_TABLE, 1), (0x8BD0F357, 0)],
                         ids=["reset-table", "table-with-zero-and-minus-eight"])
def test_model_matches_scalar_reference(code, decoder, llr_table, offset):
    rng = np.random.default_rng(103)
    word = code.encode(rng.integers(0, 2, model.PAYLOAD_BITS, dtype=np.uint8))
    codes = model.quantize(model.transmit(word, 0.42, rng))
    result = decoder.decode(codes, llr_table=llr_table, offset=offset, max_iter=1, give_up=0)
    assert result.iterations == 1 and not result.converged
    summary, sign, hard = scalar_decode(code, decoder.order, codes.tolist(), llr_table, offset, 1)
    summary = np.array(summary)
    print(f"unsatisfied checks after one iteration: {result.unsat}")
    assert np.array_equal(summary[:, 0], decoder.summary_min)
    assert np.array_equal(summary[:, 1], decoder.summary_min2)
    assert np.array_equal(summary[:, 2], decoder.summary_idx)
    assert np.array_equal(summary[:, 3], decoder.summary_sgn)
    assert np.array_equal(summary[:, 4], decoder.summary_par)
    assert np.array_equal(summary[:, 5], decoder.summary_sec)
    assert np.array_equal(np.array(sign).reshape(model.BLOCK_COLUMNS, model.CIRCULANT, model.GROUPS)
                          .transpose(0, 2, 1), decoder.edge_sign)
    assert np.array_equal(np.array(hard, dtype=np.uint8), result.hard)


# Merge rule

MERGE_CASES = [
    # (min, min2, idx, sec), edge, magnitude -> (min, min2, idx, sec)
    ((2, 3, 5, 0), 5, 7, (3, 7, 5, 1)),
    ((2, 3, 5, 0), 5, 3, (3, 15, 5, 0)),
    ((2, 3, 5, 0), 5, 1, (1, 15, 5, 0)),
    ((3, 7, 5, 1), 5, 9, (9, 15, 5, 0)),
    ((3, 7, 5, 1), 5, 0, (0, 15, 5, 0)),
    ((3, 7, 5, 1), 6, 4, (3, 4, 6, 1)),
    ((3, 7, 5, 1), 6, 3, (3, 3, 6, 1)),
    ((3, 7, 5, 1), 6, 2, (2, 3, 6, 0)),
    ((3, 7, 5, 1), 6, 7, (3, 7, 5, 1)),
    ((2, 3, 5, 0), 6, 2, (2, 2, 5, 0)),
    ((2, 3, 5, 0), 6, 1, (1, 2, 6, 0)),
    ((2, 3, 5, 0), 6, 9, (2, 3, 5, 0)),
]


@pytest.mark.parametrize("entry, edge, magnitude, expected", MERGE_CASES)
def test_merge_rule(entry, edge, magnitude, expected):
    low, second, index, sec = entry
    merged = model.merge_pair(low, second, index, bool(sec), edge, magnitude)
    assert tuple(int(value) for value in merged) == expected


def test_promoted_minimum_can_rise():
    # Edge 5 holds min 2 and edge 6 holds min2 3. Edge 5 returns with 7, so 3 becomes the
    # minimum of an unknown edge. Edge 6 then returns with 12, which leaves the 3 stale until
    # edge 5, named beside it, returns with 9 and the pair restarts.
    state = (2, 3, 5, False)
    for edge, magnitude in [(5, 7), (6, 12), (5, 9), (6, 12)]:
        state = tuple(value.item() for value in model.merge_pair(*state, edge, magnitude))
    assert state == (9, 12, 5, False)


def test_second_minimum_can_rise():
    # Edge 6 holds min2 3 and returns with 12 unseen. The return of edge 5, which holds min,
    # drops the stale 3, and edge 6's next return brings in its 12.
    state = (2, 3, 5, False)
    for edge, magnitude in [(6, 12), (5, 2), (6, 12)]:
        state = tuple(value.item() for value in model.merge_pair(*state, edge, magnitude))
    assert state == (2, 12, 5, False)


def test_decodes_where_the_stalling_rule_failed(code, decoder):
    # A rule whose min2 never rises leaves 4 of these 12 codewords uncorrected.
    rng = np.random.default_rng(104)
    failures = 0
    for _ in range(12):
        payload = rng.integers(0, 2, model.PAYLOAD_BITS, dtype=np.uint8)
        word = code.encode(payload)
        result = decoder.decode(model.quantize(model.transmit(word, 0.39, rng)))
        failures += int(not result.converged or not np.array_equal(result.payload, payload))
    print(f"uncorrected at sigma 0.39: {failures} of 12")
    assert failures == 0


# Gap rule

def collides(shift_a, first_a, shift_b, first_b, shared, lanes, gap):
    # Replay the reads and writes of two columns cycle by cycle
    res = model.residues(lanes)
    reads, writes, last_read = {}, {}, {}
    for column, (shift, first, start) in enumerate(((shift_a, first_a, 0), (shift_b, first_b, res + gap))):
        for k in range(res):
            cycle = start + k
            for g in range(model.GROUPS):
                q = ((first + k) % res + shift[g] % res) % res
                macro = (g, q % 2)
                reads.setdefault(cycle, set()).add(macro)
                writes.setdefault(cycle + model.WRITE_DELAY, set()).add(macro)
                word = (g, column if not shared[g] else -1, q)
                if word in last_read and cycle - last_read[word] < model.REREAD:
                    return True
                last_read[word] = cycle
    return any(reads[cycle] & writes.get(cycle, set()) for cycle in reads)


def smallest_clean_gap(shift_a, first_a, shift_b, first_b, shared, lanes):
    gap = 0
    while collides(shift_a, first_a, shift_b, first_b, shared, lanes, gap):
        gap += 1
    return gap


@pytest.mark.parametrize("lanes", [16, 8])
def test_gap_rule_mixed_parities(lanes):
    res = model.residues(lanes)
    shift_a, shift_b = (0, 0, 0, 1), (0, 0, 0, 0)
    for first_a, first_b in itertools.product(range(res), repeat=2):
        for shared in ((False,) * model.GROUPS, (True,) * model.GROUPS):
            assert model.gap_cycles(shift_a, first_a, shift_b, first_b, shared, lanes) == 7
            for gap in range(7):
                assert collides(shift_a, first_a, shift_b, first_b, shared, lanes, gap)
            assert not collides(shift_a, first_a, shift_b, first_b, shared, lanes, 7)


@pytest.mark.parametrize("lanes", [16, 8])
def test_gap_rule_matches_replay(lanes):
    rng = np.random.default_rng(104)
    res = model.residues(lanes)
    for _ in range(400):
        shift_a = rng.integers(0, model.CIRCULANT, model.GROUPS).tolist()
        shift_b = rng.integers(0, model.CIRCULANT, model.GROUPS).tolist()
        shared = rng.integers(0, 2, model.GROUPS).astype(bool).tolist()
        first_a, first_b = rng.integers(0, res, 2).tolist()
        assert (model.gap_cycles(shift_a, first_a, shift_b, first_b, shared, lanes)
                == smallest_clean_gap(shift_a, first_a, shift_b, first_b, shared, lanes))


# Generated files

def run_generator(script, *arguments):
    completed = subprocess.run([sys.executable, str(REPO / "scripts" / script), *map(str, arguments)],
                               capture_output=True, text=True, timeout=300)
    print(completed.stdout)
    assert completed.returncode == 0, completed.stderr


def test_code_and_schedule_up_to_date(tmp_path):
    run_generator("gen_code.py", "--out", tmp_path)
    run_generator("gen_schedule.py", "--out", tmp_path)
    for name in GENERATED:
        assert (tmp_path / name).read_bytes() == (REPO / name).read_bytes(), f"{name} is out of date"


def test_cases_up_to_date(tmp_path):
    run_generator("gen_cases.py", "--out", tmp_path)
    committed = sorted(path.name for path in (REPO / "tests" / "cases").iterdir())
    regenerated = sorted(path.name for path in tmp_path.iterdir())
    assert committed == regenerated
    for name in regenerated:
        assert (tmp_path / name).read_bytes() == (REPO / "tests" / "cases" / name).read_bytes(), \
            f"tests/cases/{name} is out of date"
