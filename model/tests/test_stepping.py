# B-stepping tests

import functools
import os
import random

import pytest

import bodkin_model
import stimulus
from bodkin_model import Decode, Tables, decode, eliminate, grow_cap, latency_cycles, run_lane, scatter_cycles, syndrome
from codes import distance7, distance11, gadgets, sample_round
from conftest import stepping_saving
from gen_cases import CASES
from stimulus import read_hex, replay

CASE_ROOT = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases")


def bit(*qubits):
    return sum(1 << q for q in qubits)


def compare(first, second, elim_rows):
    """Check a decode of each stepping and return the cycles that B saves."""
    assert (second.corrections, second.flag, second.reasons, second.fallback_used, second.settled_step) == \
        (first.corrections, first.flag, first.reasons, first.fallback_used, first.settled_step)
    saving = 0
    if first.fallback_used:
        saving = first.array_cycles - second.array_cycles
        assert saving == stepping_saving(first.columns, first.settled_step)
    else:
        assert first.array_cycles is None and second.array_cycles is None
    latencies = latency_cycles(first, elim_rows), latency_cycles(second, elim_rows)
    if latencies[0] is not None:
        assert [a - b for a, b in zip(*latencies)] == [saving, saving]
    return saving


def generated(name, elim_rows, stepping):
    with pytest.MonkeyPatch.context() as patch:
        patch.setattr(stimulus, "decode", functools.partial(bodkin_model.decode, stepping=stepping))
        stream, _ = CASES[name](elim_rows, 1)
    return stream


# Generators and committed cases

@pytest.mark.parametrize("elim_rows", [32, 48, 52])
@pytest.mark.parametrize("name", sorted(CASES))
def test_generated_cases_decode_alike(name, elim_rows):
    first, second = (generated(name, elim_rows, stepping) for stepping in ("A", "B"))
    assert second.entries == first.entries and second.block.outputs == first.block.outputs
    assert len(second.decodes) == len(first.decodes) > 0
    savings = [compare(a.result, b.result, elim_rows) for a, b in zip(first.decodes, second.decodes)]
    if any(entry.result.fallback_used for entry in first.decodes):
        assert max(savings) > 0


def case_folders():
    return sorted(name for name in os.listdir(CASE_ROOT) if os.path.isdir(os.path.join(CASE_ROOT, name)))


def test_every_case_is_compared():
    assert set(case_folders()) >= set(CASES)


@pytest.mark.parametrize("name", case_folders())
def test_committed_cases_hold_for_b(name, monkeypatch):
    folder = os.path.join(CASE_ROOT, name)
    with open(os.path.join(folder, "notes.txt")) as handle:
        elim_rows = int(handle.read().split("ELIM_ROWS ", 1)[1].split(",", 1)[0])
    monkeypatch.setattr(stimulus, "decode", functools.partial(bodkin_model.decode, stepping="B"))
    outputs, mismatches = replay(read_hex(os.path.join(folder, "stim.hex")), elim_rows)
    assert not mismatches
    assert outputs == read_hex(os.path.join(folder, "expect.hex"))


# Random and directed decodes

@pytest.mark.parametrize("make_code", [distance11, distance7, lambda: distance11(1), lambda: distance7(2)])
@pytest.mark.parametrize("elim_rows", [32, 42, 48, 52])
def test_random_decodes_alike(make_code, elim_rows):
    code = make_code()
    rng = random.Random(elim_rows)
    weights = tuple([rng.randrange(16) for _ in range(256)] for _ in (0, 1))
    tables = code.tables(weights)
    passes = shortened = 0
    for index in range(900):
        rates = ((0.01, 0.002), (0.02, 0.003), (0.06, 0.006))[index % 3]
        sample = sample_round(code, rng, *rates)
        first, second = (decode(sample.syndromes, sample.erasure, tables, index % 16, elim_rows, stepping)
                         for stepping in ("A", "B"))
        passes += first.fallback_used
        shortened += compare(first, second, elim_rows) > 0
    assert passes > 50 and shortened > passes // 4


def test_random_systems_solve_alike():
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
        first, second = (eliminate((lane, empty), 0, tables, 0, 52, stepping) for stepping in ("A", "B"))
        assert (second.solution, second.inconsistent) == (first.solution, first.inconsistent)
        settled = len(qubits) if first.settled_step is None else first.settled_step
        assert first.steps == len(qubits) and second.steps == settled


def test_pass_that_settles_after_its_first_pivot():
    # The fault sits on the erased qubit, so the first pivot clears every residual
    code = gadgets(48)
    (c1, c2, c3), (q1, q2, q3) = code.features[0, "cycle"]
    syndromes = (syndrome(code.rows[0], bit(q1)), 0)
    tables = code.tables(([8] * 256, [8] * 256))
    first, second = (decode(syndromes, bit(q1), tables, 2, 48, stepping) for stepping in ("A", "B"))
    assert second.fallback_used and second.settled_step == 1 and second.corrections == (bit(q1), 0)
    assert first.columns > 1 and first.array_cycles == 2 * first.columns + 1 and second.array_cycles == 4
    assert compare(first, second, 48) == 2 * first.columns - 3


def test_inconsistent_pass_runs_every_step():
    code = gadgets(48)
    (c1, c2, c3), (q1, q2, q3) = code.features[0, "cycle"]
    tables = code.tables(([8] * 256, [8] * 256))
    first, second = (decode((bit(c1), 0), bit(q1, q2, q3), tables, 2, 48, stepping) for stepping in ("A", "B"))
    assert second.reasons == ("array inconsistent",) and second.settled_step is None
    assert second.array_cycles == first.array_cycles == 2 * first.columns + 1


def test_unknown_stepping_is_refused():
    empty = Tables([0] * 64)
    with pytest.raises(ValueError):
        eliminate((run_lane(0, 0, empty),) * 2, 0, (empty, empty), 0, 32, "C")


@pytest.mark.parametrize("elim_rows", [32, 48, 52])
def test_worst_latency_within_the_specification(elim_rows):
    # A decode that spends the whole budget and settles only at its last step, as in either stepping
    cap = grow_cap(elim_rows)
    worst = Decode(corrections=(0, 0), flag=False, fallback_used=True, reasons=(),
                   lane_cycles=(cap - 2 * elim_rows, 3), rows=elim_rows, columns=elim_rows,
                   settled_step=elim_rows, array_cycles=2 * elim_rows + 1)
    assert latency_cycles(worst, elim_rows) == (cap + elim_rows + scatter_cycles(elim_rows) + 8,
                                                cap + elim_rows + scatter_cycles(elim_rows) + 12)
    assert latency_cycles(worst, elim_rows)[1] <= 240


def test_workload_latency_falls():
    first, second = (generated("workload", 32, stepping) for stepping in ("A", "B"))
    latencies = [[latency_cycles(entry.result, 32)[1] for entry in stream.decodes] for stream in (first, second)]
    assert all(b <= a for a, b in zip(*latencies))
    assert max(latencies[1]) < max(latencies[0]) and sum(latencies[1]) < sum(latencies[0])
