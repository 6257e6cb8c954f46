# Reference decoder tests

import itertools
import random

import pytest

from bodkin_model import (Analysis, Array, Lane, Tables, analyse, bits, decode, eliminate, grow_cap, judge,
                          pacing_interval, run_lane, scatter_cycles, syndrome)
from codes import chain_round, distance7, distance11, gadgets, sample_round


def assert_reproduces(code, result, syndromes):
    for basis in (0, 1):
        lit = syndrome(code.rows[basis], result.corrections[basis])
        assert lit == syndromes[basis], f"basis {basis}: correction lights {lit:#x}, syndrome {syndromes[basis]:#x}"


def bit(*qubits):
    return sum(1 << q for q in qubits)


def run(code, flips=(0, 0), erasure=0, syndromes=None, n=48, weights=None, cheap_weight=2):
    if syndromes is None:
        syndromes = tuple(syndrome(code.rows[b], flips[b]) for b in (0, 1))
    weights = weights or ([8] * 256, [8] * 256)
    result = decode(syndromes, erasure, code.tables(weights), cheap_weight, n)
    return result, syndromes


@pytest.mark.parametrize("make_code", [distance11, distance7, lambda: distance11(1), lambda: distance7(2)])
@pytest.mark.parametrize("n", [32, 42, 48, 52])
def test_unflagged_corrections_reproduce_syndrome(make_code, n):
    code = make_code()
    rng = random.Random(n)
    weights = tuple([rng.randrange(16) for _ in range(256)] for _ in (0, 1))
    tables = code.tables(weights)
    checked = arrays = 0
    for index in range(900):
        rates = ((0.01, 0.002), (0.02, 0.003), (0.06, 0.006))[index % 3]
        sample = sample_round(code, rng, *rates)
        result = decode(sample.syndromes, sample.erasure, tables, index % 16, n)
        if result.flag:
            assert result.corrections == (0, 0)
            continue
        assert_reproduces(code, result, sample.syndromes)
        checked += 1
        arrays += result.fallback_used
    assert checked > 250 and arrays > 50


def test_wrong_correction_is_caught():
    code = distance11()
    rng = random.Random(5)
    caught = 0
    for _ in range(200):
        sample = sample_round(code, rng, 0.02, 0.003)
        result, _ = run(code, syndromes=sample.syndromes, erasure=sample.erasure)
        if result.flag or not any(sample.syndromes):
            continue
        wrong = type(result)(**{**result.__dict__,
                                "corrections": (result.corrections[0] ^ 1 << code.sites[7],
                                                result.corrections[1])})
        with pytest.raises(AssertionError):
            assert_reproduces(code, wrong, sample.syndromes)
        caught += 1
    assert caught > 20


def test_rates_path_matches_decode():
    code = distance11()
    rng = random.Random(9)
    tables = code.tables(([6] * 256, [6] * 256))
    seen = set()
    for index in range(400):
        rates = ((0.05, 0.005), (0.08, 0.01))[index % 2]
        sample = sample_round(code, rng, *rates)
        full = analyse(sample.syndromes, sample.erasure, tables, 3, 52)
        for n in (32, 42, 48, 52):
            fast = judge(full, n)
            exact = decode(sample.syndromes, sample.erasure, tables, 3, n)
            assert (fast.flag, fast.corrections, fast.fallback_used, fast.reasons) == \
                (exact.flag, exact.corrections, exact.fallback_used, exact.reasons)
            assert fast.flag == bool(exact.reasons)
            seen.update(exact.reasons)
    assert {"lane cap", "cycle budget"} <= seen


def test_budget_formulas():
    assert (grow_cap(48), pacing_interval(48)) == (164, 216)
    assert (grow_cap(32), pacing_interval(32)) == (182, 218)
    assert (grow_cap(52), pacing_interval(52)) == (159, 215)
    for n in range(32, 53):
        cap = grow_cap(n)
        # Worst latency, a full array, the lane and load time, and the specification's throughput
        assert cap + n + 15 + scatter_cycles(n) == 235
        assert cap - 2 * n >= 55
        assert cap + n + 4 == pacing_interval(n) and 3 * n + 4 <= pacing_interval(n) <= 2 * 128
        # A lane under the weight fetch's 35 cycles never decides the budget
        assert 35 + 2 * n <= cap


def lanes_of(cycles, inconsistent=False, columns=(0, 0), rows=(0, 0)):
    lanes = []
    for basis in (0, 1):
        lane = Lane(cycles=cycles[basis], inconsistent=inconsistent and basis == 0)
        lane.leftover = (1 << columns[basis]) - 1
        lane.rows = [(check, 0) for check in range(rows[basis])]
        lanes.append(lane)
    return Analysis(tuple(lanes), Array(), sum(rows), sum(columns))


@pytest.mark.parametrize("case, reasons", [
    (dict(cycles=(165, 20), inconsistent=True, columns=(30, 30), rows=(30, 30)), ("lane cap",)),
    (dict(cycles=(150, 20), inconsistent=True, columns=(30, 30), rows=(30, 30)), ("lane inconsistent",)),
    (dict(cycles=(150, 20), columns=(30, 30), rows=(30, 19)), ("row overflow",)),
    (dict(cycles=(150, 20), columns=(30, 19), rows=(30, 18)), ("column overflow",)),
    (dict(cycles=(123, 20), columns=(20, 1), rows=(20, 1)), ("cycle budget",)),
    (dict(cycles=(20, 123), columns=(0, 21), rows=(0, 21)), ("cycle budget",)),
    (dict(cycles=(122, 20), columns=(0, 21), rows=(0, 21)), ()),
    (dict(cycles=(20, 122), columns=(21, 0), rows=(21, 0)), ()),
    (dict(cycles=(20, 164)), ()),
    (dict(cycles=(20, 165)), ("lane cap",)),
])
def test_flag_order(case, reasons):
    result = judge(lanes_of(**case), 48)
    assert result.reasons == reasons and result.flag == bool(reasons)
    assert result.fallback_used == (not reasons and sum(case.get("columns", (0, 0))) > 0)
    if reasons:
        assert result.corrections == (0, 0)


# Directed patterns of the specification

@pytest.fixture(scope="module")
def gadget():
    return gadgets(48)


def test_cycle_with_erased_q1_and_fault_on_q2(gadget):
    (c1, c2, c3), (q1, q2, q3) = gadget.features[0, "cycle"]
    result, syndromes = run(gadget, (bit(q2), 0), bit(q1))
    assert not result.flag and result.fallback_used
    assert result.corrections == (bit(q2), 0)
    assert result.lane_cycles == (24, 3)


def test_cheap_first_order_picks_the_solution(gadget):
    (c1, c2, c3), (q1, q2, q3) = gadget.features[0, "cycle"]
    weights = ([8] * 256, [8] * 256)
    plain, _ = run(gadget, (bit(q2), 0), weights=weights)
    weights[0][q1] = weights[0][q3] = 1
    cheap, _ = run(gadget, (bit(q2), 0), weights=weights)
    assert plain.corrections[0] == bit(q2)
    assert cheap.corrections[0] == bit(q1, q3)


def test_nothing_left_after_first_pivot(gadget):
    (c1, c2, c3), (q1, q2, q3) = gadget.features[0, "cycle"]
    result, _ = run(gadget, (bit(q1), 0), bit(q1))
    assert result.fallback_used and result.settled_step == 1
    assert result.corrections == (bit(q1), 0)


def test_inconsistent_array(gadget):
    (c1, c2, c3), (q1, q2, q3) = gadget.features[0, "cycle"]
    result, _ = run(gadget, syndromes=(bit(c1), 0), erasure=bit(q1, q2, q3))
    assert result.flag and result.fallback_used and result.reasons == ("array inconsistent",)
    assert result.corrections == (0, 0)


def test_peeled_pair_lights_unlit_check(gadget):
    (a, b), _ = gadget.features[0, "pair"]
    result, _ = run(gadget, syndromes=(bit(a), 0))
    assert result.flag and not result.fallback_used and result.reasons == ("lane inconsistent",)


def test_lit_check_with_zero_row(gadget):
    (zero,), _ = gadget.features[1, "zero"]
    result, _ = run(gadget, syndromes=(0, bit(zero)))
    assert result.flag and result.reasons == ("lane inconsistent",)
    assert result.lane_cycles == (3, 7)


def test_boundary_qubit_in_weight_two_check_is_peeled():
    code = distance7()
    cols = code.cols(0)
    for qubit in code.sites:
        if cols[qubit].bit_count() == 1 and code.rows[0][cols[qubit].bit_length() - 1].bit_count() == 2:
            result, _ = run(code, (bit(qubit), 0))
            assert not result.flag and not result.fallback_used
            assert result.corrections == (bit(qubit), 0)
            return
    pytest.fail("no boundary qubit found")


def test_stopping_set_solved_by_array():
    code = distance11()
    interior = [w for w in code.rows[1] if w.bit_count() == 4]
    plaquette = list(bits(interior[len(interior) // 2]))
    result, syndromes = run(code, (bit(plaquette[2]), 0), bit(*plaquette))
    assert not result.flag and result.fallback_used
    assert_reproduces(code, result, syndromes)


@pytest.mark.parametrize("n", [32, 41, 48, 52])
def test_array_size_limits(n):
    code = gadgets(n)
    upper, lower = code.sizes[0][0], code.sizes[1][0]
    for kind, limit in (("rows", "row overflow"), ("columns", "column overflow")):
        for size, flagged in ((upper, False), (upper + 1, True)):
            flips = (bit(code.features[0, kind, size][1][-1]), bit(code.features[1, kind, lower][1][-1]))
            result, syndromes = run(code, flips, n=n)
            total = result.rows if kind == "rows" else result.columns
            assert total == size + lower
            assert result.flag == flagged
            if flagged:
                assert result.reasons == (limit,) and not result.fallback_used
            else:
                assert result.fallback_used
                assert_reproduces(code, result, syndromes)


@pytest.mark.parametrize("n", [32, 48, 52])
def test_lane_cap_boundary(n):
    code = gadgets(n)
    for target, flagged in ((grow_cap(n), False), (grow_cap(n) + 1, True)):
        syndromes, erasure, fault = chain_round(code, target)
        result, _ = run(code, syndromes=syndromes, erasure=erasure, n=n)
        assert result.lane_cycles == (3, target)
        if flagged:
            assert result.reasons == ("lane cap",) and result.corrections == (0, 0)
        else:
            assert not result.flag and not result.fallback_used
            assert result.corrections == (0, fault)


@pytest.mark.parametrize("n", [32, 41, 48, 52])
def test_cycle_budget_boundary(n):
    # The X column gadget leaves its columns to the array beside a long Z lane
    code = gadgets(n)
    upper = code.sizes[0][0]
    (check,), _ = code.features[0, "columns", upper]
    for over in (0, 1):
        lane = grow_cap(n) - 2 * upper + over
        syndromes, erasure, fault = chain_round(code, lane)
        syndromes = (bit(check), syndromes[1])
        result, _ = run(code, syndromes=syndromes, erasure=erasure, n=n)
        assert result.lane_cycles[1] == lane and result.lane_cycles[0] < lane
        assert result.columns == upper and result.budget == grow_cap(n) + over
        if over:
            assert result.reasons == ("cycle budget",) and not result.fallback_used
            assert result.corrections == (0, 0) and result.settled_step is None
        else:
            assert not result.flag and result.fallback_used
            assert result.corrections[1] == fault
            assert_reproduces(code, result, syndromes)


def test_lane_count_by_hand():
    # Chain c0-q0-c1-q1-c2, fault on q0: one row phase, one column phase, two sweeps,
    # the second over the two checks that the first left undone
    rows = [0] * 64
    rows[0], rows[1], rows[2] = bit(10), bit(10, 11), bit(11)
    lane = run_lane(bit(0, 1), 0, Tables(rows))
    assert lane.cycles == 3 + (2 + 3) + (2 + 3) + (3 + 3) + (2 + 3)
    assert lane.peeled == bit(10) and not lane.rows and not lane.inconsistent


def test_array_matches_brute_force():
    rng = random.Random(3)
    for _ in range(300):
        checks = rng.randrange(1, 7)
        qubits = rng.sample(range(40), rng.randrange(1, 8))
        rows = [0] * 64
        for c in range(checks):
            for q in qubits:
                if rng.random() < 0.5:
                    rows[c] |= 1 << q
        tables = (Tables(rows), Tables([0] * 64))
        lane = type(run_lane(0, 0, tables[1]))()
        lane.leftover = bit(*qubits)
        lane.rows = [(c, rng.randrange(2)) for c in range(checks)]
        empty = type(lane)()
        array = eliminate((lane, empty), 0, tables, 0, 52)

        # Pivot columns are those that raise the rank, in ascending order
        order = sorted(qubits)
        pivots, basis_rows = [], []
        for q in order:
            vector = sum((rows[c] >> q & 1) << c for c in range(checks))
            for b in basis_rows:
                vector = min(vector, vector ^ b)
            if vector:
                pivots.append(q)
                basis_rows.append(vector)
        residual = sum(r << c for c, r in lane.rows)
        solutions = []
        for values in itertools.product((0, 1), repeat=len(pivots)):
            x = sum(v << q for v, q in zip(values, pivots))
            if syndrome(rows[:checks], x) == residual:
                solutions.append(x)
        assert array.inconsistent == (not solutions)
        if solutions:
            assert solutions == [array.solution[0]]


def test_placements_reach_the_tree_ends():
    large, small = distance11(1), distance7(2)
    assert (min(large.checks(0)), max(large.checks(0)), max(large.checks(1))) == (4, 63, 63)
    assert (min(small.checks(0)), max(small.checks(0))) == (8, 31)
    assert (min(small.checks(1)), max(small.checks(1))) == (40, 63)
    for code in (large, small):
        assert len(set(code.sites)) == code.distance ** 2
        assert {190, 191, 249, 250} <= set(code.sites)
        for basis in (0, 1):
            assert all(word.bit_count() in (2, 4) for word in code.rows[basis] if word)
            assert all(col.bit_count() in (1, 2) for q, col in enumerate(code.cols(basis)) if q in code.sites)
