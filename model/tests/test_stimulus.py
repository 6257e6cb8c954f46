# Register, ingest and case-file tests

import os
import re

import pytest

from codes import distance7, gadgets, matrix_writes, row_address, weight_address, weight_writes
from gen_cases import CASES
from stimulus import (BUSY, FRAME_ERR, READ, REFUSED, Block, Stream, StreamError, TimingDependent,
                      frame_beats, read_hex, replay)

CASE_ROOT = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases")


def loaded_stream(n=48):
    code = distance7()
    stream = Stream(n)
    stream.writes(matrix_writes(0, code))
    for basis in (0, 1):
        stream.writes(weight_writes(basis, 0, [5] * 256, code.sites))
    stream.write(0x0002, 0x41)
    return stream, code


def open_frame(stream, patch, beats=3):
    for payload in frame_beats((0, 0), 0, 0)[:beats]:
        stream.beat(payload, patch)


def test_write_to_busy_configuration_is_refused():
    stream, code = loaded_stream()
    open_frame(stream, 0)
    before = stream.read(row_address(0, 0, 40, 7))
    stream.write(row_address(0, 0, 40, 7), 0xFFFF)
    stream.write(weight_address(1, 0, 4), 0x1234)
    assert stream.read(0x0003) == REFUSED | BUSY
    assert stream.block.refusals == 2
    stream.write(0x0003, REFUSED)
    assert stream.read(0x0003) == BUSY
    assert stream.read(row_address(0, 0, 40, 7)) == before


def test_write_after_beat_four_is_timing_dependent():
    stream, code = loaded_stream()
    stream.frame(0, (0, 0))
    with pytest.raises(TimingDependent):
        stream.write(row_address(0, 0, 40, 7), 0)
    stream.drain()
    stream.write(row_address(0, 0, 40, 7), 0)


def test_idle_configuration_and_table_take_writes_mid_traffic():
    stream, code = loaded_stream()
    stream.frame(0, (0, 0))
    open_frame(stream, 1)
    stream.write(row_address(1, 0, 3, 7), 5)
    stream.write(weight_address(0, 6, 0), 7)
    assert stream.read(row_address(1, 0, 3, 7)) == 5 and stream.read(weight_address(0, 6, 0)) == 7
    assert stream.block.refusals == 0


def test_counters_and_busy_need_a_drain():
    stream, code = loaded_stream()
    stream.frame(0, (0, 0))
    for address in (0x0003, 0x0004, 0x0005, 0x0006):
        with pytest.raises(TimingDependent):
            stream.read(address)
    stream.drain()
    assert stream.read(0x0003) == 0
    assert stream.read(0x0004) == 1


def test_stream_that_would_hang_is_rejected():
    stream, code = loaded_stream()
    open_frame(stream, 0)
    with pytest.raises(StreamError):
        stream.drain()
    stream.write(0x0002, 0)
    with pytest.raises(StreamError):
        stream.beat(0, 0)


def test_cheap_weight_change_that_alters_a_pending_decode():
    code = gadgets(48)
    (c1, c2, c3), (q1, q2, q3) = code.features[0, "cycle"]
    weights = [8] * 256
    weights[q1] = weights[q3] = 3
    stream = Stream(48)
    stream.writes(matrix_writes(0, code))
    for basis in (0, 1):
        stream.writes(weight_writes(basis, 0, weights, code.sites))
    stream.write(0x0002, 0x01)
    first = stream.frame(0, (1 << c2 | 1 << c3, 0))
    assert first.corrections[0] == 1 << q2
    assert not stream.block.cheap_weight_changes_outcome(2)
    stream.write(0x0002, 0x21)
    with pytest.raises(TimingDependent):
        stream.write(0x0002, 0x31)
    stream.drain()
    stream.write(0x0002, 0x31)
    second = stream.frame(1, (1 << c2 | 1 << c3, 0))
    assert second.corrections[0] == 1 << q1 | 1 << q3


def test_malformed_frames_take_no_slot():
    stream, code = loaded_stream()
    beats = frame_beats((0, 0), 0, 0)
    stream.beat(beats[0], 2)
    stream.beat(beats[1], 2, True)
    assert stream.block.status & FRAME_ERR and stream.block.round_counter[2] == 0
    for payload in beats:
        stream.beat(payload, 2)
    assert stream.block.discarding
    stream.beat(0, 2)
    stream.beat(0, 2, True)
    assert not stream.block.discarding and not stream.decodes
    stream.frame(2, (0, 0))
    assert stream.block.round_counter[2] == 1 and stream.decodes[-1].slot == 0


def test_whole_frame_after_a_long_frame_is_discarded():
    stream, code = loaded_stream()
    beats = frame_beats((0, 0), 0, 0)
    for payload in beats:
        stream.beat(payload, 4)
    for index, payload in enumerate(beats):
        stream.beat(payload, 5, index == 4)
    assert not stream.block.discarding and not stream.decodes and stream.block.dropped == 1
    stream.frame(5, (0, 0))
    assert stream.decodes[-1].frame.patch == 5 and stream.decodes[-1].slot == 0


def test_dropped_rounds_on_every_table_end_in_a_drain():
    stream, code = loaded_stream()
    beats = frame_beats((0, 0), 0, 0)
    for table in range(8):
        stream.writes(weight_writes(0, table, [3] * 256, code.sites))
        stream.write(0x0010, table << 4)
        for payload in beats[:3]:
            stream.beat(payload, 0)
        stream.write(weight_address(0, table, 4), 0)
        stream.beat(beats[3], 0, True)
        stream.drain()
        stream.write(weight_address(0, table, 4), 0)
    assert stream.block.refusals == 8 and stream.block.dropped == 8
    assert stream.read(0x0003) == REFUSED | FRAME_ERR


def test_param_register():
    assert Block(48).read(0x0001) == 0x00D8A430
    assert Block(32).read(0x0001) == 218 << 16 | 182 << 8 | 32
    assert Block(52).read(0x0001) == 215 << 16 | 159 << 8 | 52


def test_staging_is_invisible_until_last_piece():
    block = Block(48)
    block.write(row_address(0, 0, 9, 0), 0xAA)
    block.write(row_address(0, 0, 9, 7), 0)
    block.write(row_address(0, 0, 9, 2), 0xBB)
    assert block.read(row_address(0, 0, 9, 2)) == 0 and block.read(row_address(0, 0, 9, 0)) == 0xAA
    block.write(row_address(0, 0, 9, 7), 1)
    assert [block.read(row_address(0, 0, 9, p)) for p in (0, 2, 7)] == [0, 0xBB, 1]
    with pytest.raises(StreamError):
        block.write(row_address(0, 0, 9, 1), 1)
        block.write(row_address(0, 0, 8, 7), 1)


def case_folders():
    if not os.path.isdir(CASE_ROOT):
        return []
    return sorted(name for name in os.listdir(CASE_ROOT) if os.path.isdir(os.path.join(CASE_ROOT, name)))


def test_every_case_is_present():
    assert set(case_folders()) >= set(CASES)


@pytest.mark.parametrize("name", case_folders())
def test_case_files_match_the_model(name):
    folder = os.path.join(CASE_ROOT, name)
    with open(os.path.join(folder, "notes.txt")) as handle:
        notes = handle.read()
    elim_rows = int(re.search(r"ELIM_ROWS (\d+)", notes).group(1))
    assert "python3 model/gen_cases.py" in notes
    for file, digits in (("stim.hex", 36), ("expect.hex", 66)):
        with open(os.path.join(folder, file)) as handle:
            assert {len(line.rstrip("\n")) for line in handle} == {digits}
    stim = read_hex(os.path.join(folder, "stim.hex"))
    expect = read_hex(os.path.join(folder, "expect.hex"))
    outputs, mismatches = replay(stim, elim_rows)
    assert not mismatches
    assert outputs == expect
    assert stim[1] >> 32 & 0xFFFF == 0x0001 or stim[0] >> 32 & 0xFFFF == 0x0001


@pytest.mark.parametrize("name", ["registers", "malformed"])
def test_generation_is_repeatable(name):
    first, _ = CASES[name](48, 1)
    second, _ = CASES[name](48, 1)
    assert first.entries == second.entries and first.block.outputs == second.block.outputs


def test_dense_case_reaches_the_tree_ends():
    stream, text = CASES["dense"](32, 1)
    results = [entry.result for entry in stream.decodes]
    assert len(results) == 129 and sum(r.fallback_used and not r.flag for r in results) > 100
    wide = [entry for entry in stream.decodes[-24:] if entry.result.rows >= 13 and entry.result.columns >= 12]
    assert len(wide) == 24
    reads = [e for e in stream.entries if e[0] == READ and 0x4000 <= e[3] >> 32 & 0xFFFF < 0x4400]
    assert len(reads) == 128


@pytest.mark.parametrize("n", [32, 52])
def test_directed_cases_generate_at_the_extremes(n):
    stream, text = CASES["array"](n, 1)
    assert "exactly ELIM_ROWS" in text and len(stream.decodes) == 25
    reasons = [entry.result.reasons for entry in stream.decodes]
    assert reasons.count(("cycle budget",)) == 1 and reasons.count(("lane cap",)) == 1
