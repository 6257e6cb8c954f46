#!/usr/bin/env python3
# Test-case generator

import argparse
import os
import random
import sys

from bodkin_model import bits, decode, grow_cap, pacing_interval, run_lane, syndrome
from codes import (Code, chain_round, correction_address, col_address, col_writes, distance7, distance11,
                   gadgets, matrix_writes, row_address, row_writes, sample_round, weight_address,
                   weight_word, weight_writes)
from stimulus import BEAT, DRAIN, IDLE, READ, WRITE, Stream, frame_beats, write_case

ID, PARAM, CTRL, STATUS, DECODES, FALLBACKS, FLAGGED = range(7)
DEFAULT_ROWS = 48
REG_WRITE_NS = 80
CLK_NS = 1 / 0.9


def patch_cfg(cfg=0, table=0):
    return cfg | table << 4


def ctrl(cheap_weight, enable=True):
    return int(enable) | cheap_weight << 4


def uniform(value):
    return ([value] * 256, [value] * 256)


def scattered(rng, base, low, fraction):
    """Weights at base, with a fraction of sites at low (likely-fault qubits)."""
    return tuple([low if rng.random() < fraction else base for _ in range(256)] for _ in (0, 1))


def prologue(stream):
    stream.read(ID)
    stream.read(PARAM)


def load(stream, cfg, code, extra_checks=()):
    stream.writes(matrix_writes(cfg, code, extra_checks))


def load_weights(stream, table, weights, sites):
    for basis in (0, 1):
        stream.writes(weight_writes(basis, table, weights[basis], sites))


def set_patches(stream, values):
    for patch, value in enumerate(values):
        stream.write(0x10 + patch, value)


def counters(stream):
    stream.read(STATUS)
    for address in (DECODES, FALLBACKS, FLAGGED):
        stream.read(address)


def check(result, what, **expected):
    """Stop the generator when the model disagrees with the specification's outcome."""
    corrections = {"correction_x": result.corrections[0], "correction_z": result.corrections[1]}
    for name, value in expected.items():
        actual = corrections[name] if name in corrections else getattr(result, name)
        if actual != value:
            sys.exit(f"error: {what}: {name} is {actual}, the specification gives {value}")


def traffic(stream, code, rng, rounds, erasure_rate, pauli_rate, patches=range(16), stray_rate=0.0):
    for index in range(rounds):
        sample = sample_round(code, rng, erasure_rate, pauli_rate, stray_rate)
        patch = patches[index % len(patches)]
        stream.frame(patch, sample.syndromes, sample.loss, sample.leakage)


def simulated_us(stream):
    """Rough simulated time: 8 reg_clk cycles an access, paced beat 4, 240 cycles a drain."""
    pace = pacing_interval(stream.block.elim_rows)
    now = 0.0
    last_beat4 = -1e9
    for kind, last, patch, payload in stream.entries:
        if kind in (WRITE, READ):
            now += REG_WRITE_NS
        elif kind == BEAT:
            if last:
                now = max(now, last_beat4 + pace * CLK_NS)
                last_beat4 = now
            now += CLK_NS
        elif kind == DRAIN:
            now += 240 * CLK_NS
        elif kind == IDLE:
            now += payload * CLK_NS
    return now / 1000


def summary(stream):
    rounds = stream.decodes
    results = [entry.result for entry in rounds]
    reasons = {}
    for result in results:
        for reason in result.reasons:
            reasons[reason] = reasons.get(reason, 0) + 1
    kinds = {name: sum(1 for e in stream.entries if e[0] == kind)
             for name, kind in (("beats", BEAT), ("writes", WRITE), ("reads", READ),
                                ("drains", DRAIN), ("idle gaps", IDLE))}
    lines = [
        f"Entries: {len(stream.entries)} in stim.hex ("
        + ", ".join(f"{count} {name}" for name, count in kinds.items()) + "), "
        f"{len(stream.block.outputs)} in expect.hex.",
        f"Patch-rounds decoded: {len(results)}, flagged {sum(r.flag for r in results)}, "
        f"array used {sum(r.fallback_used for r in results)}.",
    ]
    if reasons:
        lines.append("Flag reasons: " + ", ".join(f"{k} {v}" for k, v in sorted(reasons.items())) + ".")
    if results:
        cap = grow_cap(stream.block.elim_rows)
        lines.append(f"Longest lane: {max(max(r.lane_cycles) for r in results)} cycles "
                     f"(GROW_CAP {cap}).")
        within = [r.budget for r in results if "lane cap" not in r.reasons]
        if within:
            lines.append(f"Largest L + 2C of a decode within the lane cap: {max(within)} cycles.")
    lines.append(f"Frames dropped: {stream.block.dropped}. Writes refused: {stream.block.refusals}.")
    lines.append(f"Simulated time, estimated: {simulated_us(stream):.0f} us.")
    return "\n".join(lines)


def notes(name, stream, text, elim_rows, seed):
    n = elim_rows
    header = (f"Case {name}\n\nELIM_ROWS {n}, GROW_CAP {grow_cap(n)}, pacing {pacing_interval(n)} cycles. "
              "Regenerate the case for the ELIM_ROWS that the RTL is built with; it reads PARAM "
              "first, so a mismatch fails at once. The case starts from a core reset and writes "
              "every macro word that a decode or a read uses.\n\n")
    command = f"Generated by: python3 model/gen_cases.py --elim-rows {n} --seed {seed} --case {name}\n"
    return header + text.strip() + "\n\n" + summary(stream) + "\n\n" + command


# Cases

def case_workload(n, seed):
    rng = random.Random(seed)
    code = distance11()
    stream = Stream(n)
    prologue(stream)
    load(stream, 0, code)
    load_weights(stream, 0, scattered(rng, 6, 2, 0.1), code.sites)
    set_patches(stream, [patch_cfg(0, 0)] * 16)
    stream.write(CTRL, ctrl(3))
    traffic(stream, code, rng, 144, 0.02, 0.003)
    stream.drain()
    counters(stream)
    text = """
Sustained traffic on the distance-11 code (configuration 0, weight table 0,
CHEAP_WEIGHT 3, about 10% of the sites at prior weight 2 and the rest at 6).
144 patch-rounds, nine rounds of each of the 16 patches in turn, sent back to
back with no idle gap. Each qubit is erased with probability 2% (loss,
leakage or both) and then carries a random Pauli, and every other qubit has a
Pauli fault with probability 0.3%. The setup writes only the rows and columns
that the code uses.
"""
    return stream, text


def case_burst(n, seed):
    rng = random.Random(seed)
    code = distance7()
    stream = Stream(n)
    prologue(stream)
    load(stream, 0, code)
    load_weights(stream, 0, uniform(5), code.sites)
    set_patches(stream, [patch_cfg(0, 0)] * 16)
    stream.write(CTRL, ctrl(4))
    traffic(stream, code, rng, 16, 0.03, 0.005)
    traffic(stream, code, rng, 6, 0.03, 0.005, patches=[9])
    stream.idle(600)
    traffic(stream, code, rng, 16, 0.06, 0.01, stray_rate=0.05)
    traffic(stream, code, rng, 8, 0.02, 0.003, patches=[3, 3, 12, 12])
    everything = (1 << 256) - 1
    stream.frame(10, (0, 0), loss=everything)
    stream.frame(11, (0, 0), leakage=everything)
    stream.drain()
    counters(stream)
    text = """
Distance-7 code on configuration 0. A 16-patch burst of back-to-back frames,
then six back-to-back rounds of patch 9 (its round counter wraps), an idle gap
of 600 cycles, a second 16-patch burst at heavier noise with loss and leakage
also set on unused sites (no decode reads them), alternating pairs of rounds
of patches 3 and 12, and two frames with no lit check and every site lost, then
every site leaked (nothing grows, both corrections are zero).
"""
    return stream, text


def case_stall(n, seed):
    rng = random.Random(seed)
    code = distance7()
    stream = Stream(n)
    prologue(stream)
    load(stream, 0, code)
    load_weights(stream, 0, uniform(5), code.sites)
    set_patches(stream, [patch_cfg(0, 0)] * 16)
    stream.write(CTRL, ctrl(4))
    traffic(stream, code, rng, 64, 0.02, 0.005)
    traffic(stream, code, rng, 24, 0.02, 0.005)
    stream.drain()
    counters(stream)
    text = """
Distance-7 code on configuration 0. Four rounds of each of the 16 patches (64
frames, every correction slot used), then 24 more frames starting again at
patch 0. Run it with pf_ready held low from the start: beat 4 of frame 65
(patch 0, round 4) must wait for the slot of patch 0 round 0, so rd_ready stays
low for it. Release pf_ready once that refusal is seen; every output still
arrives, in order.
"""
    return stream, text


def long_chain(code, target):
    found = chain_round(code, target)
    if found is None:
        sys.exit(f"error: no erasure on the chain gives a lane of {target} cycles")
    return found


def case_array(n, seed):
    rng = random.Random(seed)
    d7 = distance7()
    gadget = gadgets(n)
    feature = gadget.features
    weights_d7 = uniform(8)
    cheap_ends = uniform(8)
    cycle_x = feature[0, "cycle"]
    for qubit in (cycle_x[1][0], cycle_x[1][2]):
        cheap_ends[0][qubit] = 1

    stream = Stream(n)
    prologue(stream)
    load(stream, 0, d7)
    zero_checks = [feature[b, "zero"][0][0] for b in (0, 1)]
    load(stream, 1, gadget, extra_checks=zero_checks)
    load_weights(stream, 0, weights_d7, d7.sites + gadget.sites)
    load_weights(stream, 1, cheap_ends, gadget.sites)
    set_patches(stream, [patch_cfg(0, 0), patch_cfg(1, 0), patch_cfg(1, 1)] + [patch_cfg(0, 0)] * 13)
    stream.write(CTRL, ctrl(2))
    log = []

    def send(patch, what, flips=(0, 0), erasure=0, syndromes=None, **expected):
        code = d7 if patch not in (1, 2) else gadget
        if syndromes is None:
            syndromes = tuple(syndrome(code.rows[b], flips[b]) for b in (0, 1))
        result = stream.frame(patch, syndromes, erasure, 0)
        check(result, what, **expected)
        for b in (0, 1):
            if not result.flag and syndrome(code.rows[b], result.corrections[b]) != syndromes[b]:
                sys.exit(f"error: {what}: the correction does not reproduce the syndrome")
        log.append(f"{len(stream.decodes):3d}. patch {patch:2d}: {what}: "
                   f"flag {int(result.flag)}, array {int(result.fallback_used)}"
                   + (f" ({', '.join(result.reasons)})" if result.reasons else "")
                   + f", lanes {result.lane_cycles[0]}/{result.lane_cycles[1]} cycles, "
                   f"{result.rows} rows, {result.columns} columns"
                   + (f", settled after step {result.settled_step}" if result.fallback_used else ""))
        return result

    def bit(*qubits):
        return sum(1 << q for q in qubits)

    # Cycle c1-q1-c2-q2-c3-q3
    (c1, c2, c3), (q1, q2, q3) = cycle_x
    (z1, z2, z3), (p1, p2, p3) = feature[1, "cycle"]
    send(1, "cycle, q1 erased, fault on q2", (bit(q2), 0), bit(q1),
         flag=False, fallback_used=True, correction_x=bit(q2))
    send(1, "cycles in both bases at once", (bit(q2), bit(p2)), bit(q1, p1),
         flag=False, fallback_used=True, correction_x=bit(q2), correction_z=bit(p2))
    send(1, "cycle, no erasure, fault on q2, uniform weights", (bit(q2), 0),
         flag=False, fallback_used=True, correction_x=bit(q2))
    send(2, "cycle, no erasure, fault on q2, q1 and q3 cheap by weight", (bit(q2), 0),
         flag=False, fallback_used=True, correction_x=bit(q1, q3))
    send(1, "cycle, q1 erased, fault on q1: nothing left after the first pivot", (bit(q1), 0),
         bit(q1), flag=False, fallback_used=True, correction_x=bit(q1), settled_step=1)
    send(1, "cycle, all erased, only c1 lit: inconsistent array",
         syndromes=(bit(c1), 0), erasure=bit(q1, q2, q3),
         flag=True, fallback_used=True, reasons=("array inconsistent",))

    # Lane flags
    (a, b), (pair_qubit,) = feature[0, "pair"]
    send(1, "peeled pair lights the unlit check, no row", syndromes=(bit(a), 0),
         flag=True, fallback_used=False, reasons=("lane inconsistent",))
    send(1, "lit check with an all-zero row", syndromes=(bit(zero_checks[0]), bit(zero_checks[1])),
         flag=True, fallback_used=False, reasons=("lane inconsistent",))

    # Boundary qubits of the distance-7 code touching one check of their basis
    cols = d7.cols(0)
    boundary = {}
    for qubit in d7.sites:
        if cols[qubit].bit_count() == 1:
            weight = d7.rows[0][cols[qubit].bit_length() - 1].bit_count()
            boundary.setdefault(weight, qubit)
    two, four = boundary[2], boundary[4]
    send(0, "single fault on a boundary qubit in a weight-2 check", (bit(two), 0),
         flag=False, fallback_used=False, correction_x=bit(two))
    # An edge plaquette holds two such qubits, so peeling stops and the array picks one
    send(0, "single fault on a boundary qubit in a weight-4 check", (bit(four), 0),
         flag=False, fallback_used=True)

    # Stopping set: the four qubits of an interior Z plaquette
    interior = [w for w in d7.rows[1] if w.bit_count() == 4]
    plaquette = list(bits(interior[len(interior) // 2]))
    send(0, "stopping set: four erased qubits of a Z plaquette, fault on one",
         (bit(plaquette[1]), 0), bit(*plaquette), flag=False, fallback_used=True)

    # Array size limits
    upper, lower = gadget.sizes[0][0], gadget.sizes[1][0]

    def fault_in(feature_key):
        checks, qubits = feature[feature_key]
        return min(qubits, key=lambda q: sum(1 for c in checks if gadget.rows[feature_key[0]][c] >> q & 1))

    rows_x = fault_in((0, "rows", upper))
    rows_x_big = fault_in((0, "rows", upper + 1))
    rows_z = fault_in((1, "rows", lower))
    send(1, f"rows: {upper} X and {lower} Z, exactly ELIM_ROWS", (bit(rows_x), bit(rows_z)),
         flag=False, fallback_used=True, rows=n)
    send(1, f"rows: {upper + 1} X and {lower} Z, one over ELIM_ROWS", (bit(rows_x_big), bit(rows_z)),
         flag=True, fallback_used=False, reasons=("row overflow",))
    col_x = feature[0, "columns", upper][1][0]
    col_x_big = feature[0, "columns", upper + 1][1][0]
    col_z = feature[1, "columns", lower][1][0]
    send(1, f"columns: {upper} X and {lower} Z, exactly ELIM_ROWS", (bit(col_x), bit(col_z)),
         flag=False, fallback_used=True, columns=n)
    send(1, f"columns: {upper + 1} X and {lower} Z, one over ELIM_ROWS", (bit(col_x_big), bit(col_z)),
         flag=True, fallback_used=False, reasons=("column overflow",))

    # Lane cap: exactly GROW_CAP on the chain, then one cycle more
    cap = grow_cap(n)
    for target, flagged in ((cap, False), (cap + 1, True)):
        syndromes, erasure, fault = long_chain(gadget, target)
        result = send(1, f"erased chain, Z lane {target} cycles", syndromes=syndromes, erasure=erasure)
        if flagged:
            check(result, "lane cap", flag=True, fallback_used=False, reasons=("lane cap",))
        else:
            check(result, "lane at the cap", flag=False, fallback_used=False, correction_z=fault)

    # Cycle budget: X column gadget beside a long Z lane, L + 2C exactly GROW_CAP, then one more
    lit_x = bit(*feature[0, "columns", upper][0])
    for over, flagged in ((0, False), (1, True)):
        lane_target = cap - 2 * upper + over
        syndromes, erasure, fault = long_chain(gadget, lane_target)
        what = f"budget: Z lane {lane_target} cycles and {upper} X columns, L + 2C = {cap + over}"
        result = send(1, what, syndromes=(lit_x, syndromes[1]), erasure=erasure)
        if flagged:
            check(result, what, flag=True, fallback_used=False, reasons=("cycle budget",),
                  columns=upper)
        else:
            check(result, what, flag=False, fallback_used=True, columns=upper, correction_z=fault)
        if result.budget != cap + over or result.lane_cycles[0] >= lane_target:
            sys.exit(f"error: {what}: the decode takes {result.budget} budget cycles")

    # Random distance-7 rounds that use the array
    tables = d7.tables(weights_d7)
    found = 0
    while found < 6:
        sample = sample_round(d7, rng, 0.15, 0.01)
        result = decode(sample.syndromes, sample.erasure, tables, 2, n)
        if result.fallback_used and not result.flag:
            send(3 + found, "random round that uses the array", syndromes=sample.syndromes,
                 erasure=sample.erasure)
            found += 1
    stream.drain()
    counters(stream)
    text = """
Directed decodes. Configuration 0 holds the distance-7 code, configuration 1
small hand-made structures (a three-check cycle, a check pair that shares one
qubit, an all-zero row, row and column gadgets sized from ELIM_ROWS, and in
the Z basis a chain of 24 checks, each sharing one qubit with the next). An
erased run of the chain with one or two faults in it gives a Z lane of any
length from 74 to 222 cycles that peels completely, and the lane-cap and
cycle-budget decodes use it. Patch 0 and patches 3 to 15 use configuration 0
with table 0, patch 1 configuration 1 with table 0 (all weights 8), and patch
2 configuration 1 with table 1, where q1 and q3 of the X cycle have weight 1.
CHEAP_WEIGHT is 2. The frames go back to back without a drain. Each line
gives the model's outcome, and "settled after step k" is the first step whose
search sees every unpivoted residual at zero. In order:

""" + "\n".join(log)
    return stream, text


def case_config(n, seed):
    rng = random.Random(seed)
    code_a = distance7(0)
    code_b = distance7(1)
    stream = Stream(n)
    prologue(stream)
    load(stream, 0, code_a)
    weights_0 = uniform(6)
    weights_2 = scattered(rng, 7, 1, 0.3)
    load_weights(stream, 0, weights_0, code_a.sites + code_b.sites)
    load_weights(stream, 2, weights_2, code_a.sites + code_b.sites)
    set_patches(stream, [patch_cfg(0, 0)] * 16)
    stream.write(CTRL, ctrl(5))
    log = []

    # Load configuration 1 while configuration 0 carries traffic
    traffic(stream, code_a, rng, 8, 0.05, 0.005)
    pending = matrix_writes(1, code_b)
    log.append(f"Configuration 1 is loaded ({len(pending)} writes) between frames on configuration 0.")
    index = 0
    while pending:
        stream.writes(pending[:24])
        pending = pending[24:]
        traffic(stream, code_a, rng, 1, 0.05, 0.005, patches=[index % 16])
        index += 1

    # Move patches 8 to 15 to configuration 1, some on table 2
    for patch in range(8, 16):
        stream.write(0x10 + patch, patch_cfg(1, 2 if patch % 2 else 0))
    log.append("Patches 8 to 15 move to configuration 1, the odd ones to table 2, between frames.")
    for index in range(32):
        patch = index % 16
        code = code_b if patch >= 8 else code_a
        traffic(stream, code, rng, 1, 0.05, 0.005, patches=[patch])

    # Refused writes while patch 9 has a frame open on configuration 1, table 2
    sample = sample_round(code_b, rng, 0.05, 0.005)
    beats = frame_beats(sample.syndromes, sample.loss, sample.leakage)
    for beat in beats[:3]:
        stream.beat(beat, 9)
    stream.write(row_address(1, 0, 40, 7), 0xFFFFFFFF)
    stream.write(col_address(1, 1, code_b.sites[0], 0), 0x1)
    stream.write(weight_address(0, 2, 3), 0x12345678)
    stream.write(weight_address(1, 2, 3), 0x12345678)
    stream.read(STATUS)
    stream.write(STATUS, 0x2)
    stream.read(STATUS)
    stream.write(row_address(1, 1, 33, 7), 0xFFFFFFFF)
    stream.read(STATUS)
    stream.beat(beats[3], 9)
    stream.beat(beats[4], 9, True)
    log.append("Patch 9 opens a frame (beats 0 to 2) on configuration 1 and table 2. A row-form "
               "write and a column-form write to configuration 1 and weight writes to table 2 of "
               "both bases are refused. STATUS reads REFUSED and BUSY, is cleared by a write of 1, "
               "and is set again by a further refused write. The frame then completes.")
    stream.drain()
    stream.read(STATUS)
    stream.write(STATUS, 0x2)
    stream.read(STATUS)
    stream.read(row_address(1, 0, 40, 7))
    stream.read(row_address(1, 0, 40, 0))
    stream.read(col_address(1, 1, code_b.sites[0], 0))
    stream.read(weight_address(0, 2, 3))
    stream.read(weight_address(1, 2, 3))
    log.append("After a drain the refused words read back unchanged.")

    # Edit configuration 0 while only configuration 1 carries traffic
    set_patches(stream, [patch_cfg(1, 2)] * 16)
    u, v = code_a.sites[10], code_a.sites[20]
    swapped = swap_sites(code_a, u, v)
    for index in range(16):
        traffic(stream, code_b, rng, 1, 0.05, 0.005, patches=[index])
        if index == 3:
            writes = changed_writes(0, code_a, swapped)
            stream.writes(writes)
            log.append(f"Every patch moves to configuration 1. Between its frames configuration 0 "
                       f"is edited ({len(writes)} writes: sites {u} and {v} exchange), and weight "
                       f"table 0 is rewritten.")
            weights_0 = scattered(rng, 6, 0, 0.2)
            load_weights(stream, 0, weights_0, code_a.sites + code_b.sites)
    stream.drain()

    # Alternate patch 5 between the configurations, frame by frame
    set_patches(stream, [patch_cfg(0, 0)] * 8 + [patch_cfg(1, 2)] * 8)
    for index in range(12):
        cfg = index % 2
        stream.write(0x15, patch_cfg(cfg, 2 * cfg))
        traffic(stream, swapped if cfg == 0 else code_b, rng, 1, 0.08, 0.01, patches=[5])
        other = 8 + index % 8
        traffic(stream, code_b, rng, 1, 0.08, 0.01, patches=[other])
    log.append("Patches 0 to 7 return to the edited configuration 0. PATCH_CFG of patch 5 "
               "alternates between configuration 0 table 0 and configuration 1 table 2 before "
               "each of its frames, with rounds of patches 8 to 15 between them.")

    # CHEAP_WEIGHT switches while decodes run
    for value in (0, 15, 7):
        if stream.block.cheap_weight_changes_outcome(value):
            stream.drain()
            log.append(f"A drain precedes CHEAP_WEIGHT {value}, which would change a pending decode.")
        stream.write(CTRL, ctrl(value))
        log.append(f"CHEAP_WEIGHT becomes {value} mid-traffic.")
        for index in range(10):
            patch = (3 * index + value) % 16
            code = swapped if patch < 8 else code_b
            traffic(stream, code, rng, 1, 0.12, 0.01, patches=[patch])

    # Every weight table in turn: refused and performed writes, dropped and completed rounds
    patch = 6
    words = sorted({site // 8 for site in swapped.sites})
    for table in range(8):
        stream.drain()
        table_weights = scattered(rng, 4 + table % 4, 1, 0.25)
        load_weights(stream, table, table_weights, swapped.sites)
        stream.write(0x10 + patch, patch_cfg(0, table))
        beats = frame_beats((0, 0), 0, 0)
        for beat in beats[:3]:
            stream.beat(beat, patch)
        other = (table + 4) % 8
        word = words[table % len(words)]
        stream.write(weight_address(table % 2, table, word), 0xFFFFFFFF)
        stream.write(weight_address(1 - table % 2, other, 31 - table), 0x01234567 + table)
        stream.read(STATUS)
        stream.write(STATUS, 0x2)
        stream.beat(beats[3], patch, True)
        for beat in beats:
            stream.beat(beat, patch)
        stream.beat(beats[0], patch, True)
        traffic(stream, swapped, rng, 1, 0.08, 0.01, patches=[patch])
        stream.drain()
        stream.read(STATUS)
        stream.write(STATUS, 0x3)
        stream.read(weight_address(table % 2, table, word))
        stream.read(weight_address(1 - table % 2, other, 31 - table))
        stream.write(weight_address(table % 2, table, word), weight_word(table_weights[table % 2], word))
        stream.read(weight_address(table % 2, table, word))
    stream.write(0x10 + patch, patch_cfg(0, 0))
    log.append("Patch 6 steps through weight tables 0 to 7 with a drain between steps. Step t "
               "loads table t, opens a frame on it and writes a weight word of that table "
               "(refused) and one of table t + 4 modulo 8 (performed), then drops the frame "
               "with rd_last on beat 3, sends a beat 4 without rd_last and one discarded beat, and "
               "completes a round. After the drain STATUS shows FRAME_ERR but not BUSY, the "
               "refused word reads back unchanged, and a write to the table is performed.")

    # ENABLE cleared inside a frame
    sample = sample_round(swapped, rng, 0.05, 0.005)
    beats = frame_beats(sample.syndromes, sample.loss, sample.leakage)
    stream.beat(beats[0], 4)
    stream.beat(beats[1], 4)
    stream.write(CTRL, ctrl(7, enable=False))
    stream.read(CTRL)
    stream.idle(300)
    stream.write(CTRL, ctrl(7))
    for index in (2, 3, 4):
        stream.beat(beats[index], 4, index == 4)
    log.append("CTRL.ENABLE is cleared after beat 1 of a frame of patch 4, held off for 300 "
               "cycles and set again, and the frame completes.")
    stream.drain()
    counters(stream)
    text = """
Configuration and weight-table changes around traffic. Configuration 0 starts
with one placement of the distance-7 code and configuration 1 gets a second,
mirrored placement. Table 0 has uniform weights, table 2 scattered weights.
In order:

""" + "\n".join(f"- {line}" for line in log)
    return stream, text


def swap_sites(code, u, v):
    def move(word):
        a, b = word >> u & 1, word >> v & 1
        word &= ~(1 << u | 1 << v)
        return word | a << v | b << u
    rows = tuple([move(word) for word in code.rows[b]] for b in (0, 1))
    return Code(code.name + "-swapped", rows, code.sites)


def changed_writes(cfg, old, new):
    writes = []
    for basis in (0, 1):
        for check in range(64):
            if old.rows[basis][check] != new.rows[basis][check]:
                writes += row_writes(cfg, basis, check, new.rows[basis][check])
        old_cols, new_cols = old.cols(basis), new.cols(basis)
        for qubit in range(256):
            if old_cols[qubit] != new_cols[qubit]:
                writes += col_writes(cfg, basis, qubit, new_cols[qubit])
    return writes


def case_malformed(n, seed):
    rng = random.Random(seed)
    code = distance7()
    stream = Stream(n)
    prologue(stream)
    load(stream, 0, code)
    load_weights(stream, 0, uniform(5), code.sites)
    set_patches(stream, [patch_cfg(0, 0)] * 16)
    stream.write(CTRL, ctrl(4))

    def beats_of():
        sample = sample_round(code, rng, 0.08, 0.01)
        return frame_beats(sample.syndromes, sample.loss, sample.leakage)

    def good(patch):
        traffic(stream, code, rng, 1, 0.08, 0.01, patches=[patch])

    log = []
    good(0)
    for early in range(4):
        patch = 1 + early
        beats = beats_of()
        for index in range(early + 1):
            stream.beat(beats[index], patch, index == early)
        log.append(f"Patch {patch}: rd_last on beat {early}, frame dropped.")
        good(patch)
    stream.drain()
    stream.read(STATUS)
    stream.write(STATUS, 0x1)
    stream.read(STATUS)

    # Beat 4 without rd_last, then discarded beats up to the next rd_last
    beats = beats_of()
    for index in range(5):
        stream.beat(beats[index], 6)
    junk = beats_of()
    for index in range(5):
        stream.beat(junk[index], 7)
    stream.beat(beats_of()[0], 8)
    stream.beat(beats_of()[1], 8, True)
    log.append("Patch 6: beat 4 without rd_last. The next five beats (a whole frame of patch 7 "
               "with rd_last on its fifth beat cleared) and two more are discarded, the last of "
               "them with rd_last.")
    good(6)
    good(7)
    good(8)

    # Missing rd_last, resynchronised by the very next beat
    beats = beats_of()
    for index in range(5):
        stream.beat(beats[index], 9)
    stream.beat(beats_of()[0], 9, True)
    log.append("Patch 9: beat 4 without rd_last, and the next beat carries rd_last alone.")
    for patch in (9, 0, 1, 6, 9):
        good(patch)

    # A well-formed frame inside the discarded beats
    beats = beats_of()
    for index in range(5):
        stream.beat(beats[index], 10)
    beats = beats_of()
    for index in range(5):
        stream.beat(beats[index], 11, index == 4)
    log.append("Patch 10: beat 4 without rd_last, then a whole frame of patch 11 with rd_last on "
               "its beat 4, which is discarded with the rest.")
    good(11)
    good(10)
    stream.drain()
    stream.read(STATUS)
    stream.write(STATUS, 0x3)
    stream.read(STATUS)

    # Dropped frames take no slot: every patch so far used slots in order
    for patch in (0, 1, 6, 9):
        for slot in (0, 1):
            for basis in (0, 1):
                stream.read(correction_address(basis, slot, patch, 0))
                stream.read(correction_address(basis, slot, patch, 7))
    log.append("After each drain STATUS shows FRAME_ERR, which a write of 1 clears. The "
               "correction window then shows slots 0 and 1 of patches 0, 1, 6 and 9 in use, "
               "so no dropped frame advanced a round counter.")
    for patch in range(16):
        good(patch)
    stream.drain()
    counters(stream)
    text = """
Malformed frames between good ones on the distance-7 code. In order:

""" + "\n".join(f"- {line}" for line in log) + """
- A final round of all 16 patches.
"""
    return stream, text


def case_registers(n, seed):
    rng = random.Random(seed)
    stream = Stream(n)
    prologue(stream)
    log = []

    # Read-only registers ignore writes
    for address in (ID, PARAM, DECODES, FALLBACKS, FLAGGED):
        stream.write(address, 0xFFFFFFFF)
        stream.read(address)

    # Writable registers keep only their defined bits
    stream.write(CTRL, 0xFFFFFFFF)
    stream.read(CTRL)
    stream.write(CTRL, 0x00000030)
    stream.read(CTRL)
    stream.read(STATUS)
    stream.write(STATUS, 0xFFFFFFFF)
    stream.read(STATUS)
    for patch in range(16):
        stream.write(0x10 + patch, 0xFFFFFF00 | (patch * 0x1B) & 0xFF)
    for patch in range(16):
        stream.read(0x10 + patch)

    # Unmapped addresses read zero and ignore writes
    unmapped = (0x0007, 0x000F, 0x0020, 0x0FFF, 0x1800, 0x1FFF, 0x2800, 0x2FFF,
                0x3200, 0x3FFF, 0x4400, 0x4FFF, 0x8000, 0xFFFF)
    for address in unmapped:
        stream.write(address, 0xA5A5A5A5)
        stream.read(address)

    # Full words in every matrix window, all pieces read back
    for cfg in (0, 1):
        for basis in (0, 1):
            check = (0, 63, 21, 42)[2 * cfg + basis]
            word = rng.getrandbits(256) | 1 | 1 << 255
            for piece in range(8):
                stream.write(row_address(cfg, basis, check, piece), word >> 32 * piece & 0xFFFFFFFF)
            for piece in range(8):
                stream.read(row_address(cfg, basis, check, piece))
            qubit = (0, 255, 128, 77)[2 * cfg + basis]
            word = rng.getrandbits(64) | 1 | 1 << 63
            for piece in (0, 1):
                stream.write(col_address(cfg, basis, qubit, piece), word >> 32 * piece & 0xFFFFFFFF)
            for piece in (0, 1):
                stream.read(col_address(cfg, basis, qubit, piece))

    # Staged pieces stay invisible until the last piece, which clears the staging
    stream.write(row_address(0, 1, 63, 3), 0xDEADBEEF)
    for piece in range(8):
        stream.read(row_address(0, 1, 63, piece))
    stream.write(row_address(0, 1, 63, 7), 0x00000001)
    for piece in range(8):
        stream.read(row_address(0, 1, 63, piece))
    stream.write(row_address(0, 1, 63, 7), 0x00000002)
    for piece in range(8):
        stream.read(row_address(0, 1, 63, piece))
    stream.write(col_address(1, 1, 77, 0), 0x0F0F0F0F)
    stream.read(col_address(1, 1, 77, 0))
    stream.write(col_address(1, 1, 77, 1), 0)
    stream.read(col_address(1, 1, 77, 0))
    stream.read(col_address(1, 1, 77, 1))
    stream.write(col_address(1, 1, 77, 1), 0)
    stream.read(col_address(1, 1, 77, 0))

    # Weight words in every table of both bases
    for basis in (0, 1):
        for table in range(8):
            stream.write(weight_address(basis, table, (5 * table + basis) % 32), rng.getrandbits(32))
    for basis in (0, 1):
        for table in range(8):
            stream.read(weight_address(basis, table, (5 * table + basis) % 32))

    # Clear the test words of configuration 1, so both forms agree before it decodes
    stream.writes(row_writes(1, 0, 21, 0) + row_writes(1, 1, 42, 0) + col_writes(1, 0, 128, 0))
    for address in (row_address(1, 0, 21, 0), row_address(1, 1, 42, 0), col_address(1, 0, 128, 0)):
        stream.read(address)

    # A small code on configuration 1: two X checks and one Z check
    small_x = {10: (200, 201), 11: (201, 255)}
    small_z = {50: (3, 200)}
    rows = ([0] * 64, [0] * 64)
    for basis, checks in ((0, small_x), (1, small_z)):
        for check, qubits in checks.items():
            for qubit in qubits:
                rows[basis][check] |= 1 << qubit
    small = Code("small", rows, [3, 200, 201, 255])
    load(stream, 1, small, extra_checks=[12])
    load_weights(stream, 0, uniform(9), small.sites)
    set_patches(stream, [patch_cfg(1, 0)] * 16)
    stream.write(CTRL, ctrl(3))
    lit = [(1 << 10, 1 << 50), (1 << 10 | 1 << 11, 0), (1 << 11, 1 << 50), (0, 0), (1 << 12, 0)]
    for index, syndromes in enumerate(lit):
        stream.frame(15 if index < 4 else 14, syndromes)
    stream.drain()
    for patch, slots in ((15, range(4)), (14, range(1))):
        for slot in slots:
            for basis in (0, 1):
                for piece in range(8):
                    stream.read(correction_address(basis, slot, patch, piece))
    stream.write(correction_address(0, 0, 15, 6), 0xFFFFFFFF)
    stream.read(correction_address(0, 0, 15, 6))
    counters(stream)

    # W1C: FRAME_ERR from a short frame, REFUSED from a write to a busy configuration
    stream.beat(1, 2, True)
    stream.beat(1 << 10, 3)
    stream.write(row_address(1, 0, 10, 7), 0)
    stream.read(STATUS)
    stream.write(STATUS, 0x1)
    stream.read(STATUS)
    stream.write(STATUS, 0x104)
    stream.read(STATUS)
    stream.write(STATUS, 0x2)
    stream.read(STATUS)
    for index in range(4):
        stream.beat(0, 3, index == 3)
    stream.drain()
    stream.read(STATUS)
    counters(stream)
    stream.read(row_address(1, 0, 10, 6))
    stream.read(row_address(1, 0, 10, 7))
    text = """
Register map and windows. ID and PARAM; writes to every read-only register;
CTRL, STATUS and all 16 PATCH_CFG written with their unused bits set and read
back masked; 14 unmapped addresses written and read as zero; a full word in each
form, configuration and basis, with all pieces read back; staging of a single
piece, invisible until the last piece and cleared by it, so that a second
last-piece write of the same word leaves the other pieces zero, in both forms;
a weight word in each table of both bases. The test words of configuration 1
are then written back to zero, so that its row and column forms agree. A
three-check code on configuration 1 gives five decodes (patch 15 in all four
slots, patch 14 once, one of them flagged by a lit check outside the touched
set), whose corrections are read through the window after a drain, with a
write to that read-only window. Last, STATUS bits: FRAME_ERR from a frame with
rd_last on beat 0, REFUSED from a row write to configuration 1 while patch 3
has a frame open on it, each cleared by its own write of 1, with BUSY and the
reserved bit 2 unaffected by writes; the decode counters are read after each
drain.
"""
    return stream, text


def case_dense(n, seed):
    rng = random.Random(seed)
    large = distance11(1)
    small = distance7(2)
    codes = (large, small)
    weights = scattered(rng, 6, 2, 0.15)
    stream = Stream(n)
    prologue(stream)
    load(stream, 0, large)
    load(stream, 1, small)
    load_weights(stream, 3, weights, large.sites + small.sites)
    set_patches(stream, [patch_cfg(0, 3)] * 8 + [patch_cfg(1, 3)] * 8)
    cheap_weight = 3
    stream.write(CTRL, ctrl(cheap_weight))
    tables = tuple(code.tables(weights) for code in codes)
    log = []
    reads = []
    frames = 0

    def send(cfg, syndromes, loss=0, leakage=0, patch=None):
        nonlocal frames
        if patch is None:
            patch = (frames % 6 + 8) if cfg else frames % 8
        frames += 1
        stream.frame(patch, syndromes, loss, leakage)
        for _ in range(2):
            if reads:
                stream.read(reads.pop(0))

    def draw(code, cfg, erasure_rate, pauli_rate, keep):
        while True:
            sample = sample_round(code, rng, erasure_rate, pauli_rate)
            if keep(sample, cfg, decode(sample.syndromes, sample.erasure, tables[cfg], cheap_weight, n)):
                return sample

    def solved(sample, cfg, result):
        return result.fallback_used and not result.flag and any(result.corrections)

    def anything(sample, cfg, result):
        return True

    # Fill patches 14 and 15 with corrections to read back while the output streams
    for round_index in range(4):
        for patch in (14, 15):
            sample = draw(small, 1, 0.10, 0.02, solved)
            send(1, sample.syndromes, sample.loss, sample.leakage, patch)
    stream.drain()
    reads = [correction_address(basis, slot, patch, piece)
             for slot in range(4) for patch in (14, 15) for basis in (1, 0) for piece in range(8)]
    log.append("Patches 14 and 15 fill all four slots with configuration 1 rounds that the array "
               "solves, and a drain follows. From here on two correction-window reads of these "
               "entries, Z basis first, follow every frame until all 128 pieces are read.")

    # Fault every site of configuration 1 in turn, with the three sites above it lost
    d = small.distance
    for r in range(d):
        for c in range(d):
            fault = 1 << small.site_of(r, c)
            erasure = sum(1 << small.site_of(r - 1, k) for k in (c - 1, c, c + 1) if r > 0 and 0 <= k < d)
            send(1, tuple(syndrome(small.rows[b], fault) for b in (0, 1)), loss=erasure)
    log.append(f"Every one of the {d * d} sites of configuration 1 carries a Y fault in turn, with "
               "the up to three sites of the lattice row above it lost, so that the edges and "
               "corners of the lattice, and of both index trees, come up one at a time.")

    # Run heavy traffic on both configurations
    rates = ((0.05, 0.01), (0.10, 0.02))
    for index in range(48):
        cfg = index % 2
        sample = draw(codes[cfg], cfg, *rates[cfg], solved if index % 3 else anything)
        send(cfg, sample.syndromes, sample.loss, sample.leakage)
    log.append("48 rounds alternate between configuration 0 (patches 0 to 7, erasure 5%, Pauli 1%) "
               "and configuration 1 (patches 8 to 13, erasure 10%, Pauli 2%). Two of every three "
               "are redrawn until the array solves them with a non-zero correction.")

    # Fill the array past row 11 from the X side
    def wide(sample, cfg, result):
        x_lane = run_lane(sample.syndromes[0], sample.erasure, tables[cfg][0], grow_cap(n))
        return solved(sample, cfg, result) and len(x_lane.rows) >= 12 and result.rows > len(x_lane.rows) \
            and result.columns >= 12

    corner = Code("d11b-corner", large.rows,
                  [large.site_of(r, c) for r in range(6, 11) for c in range(6, 11)])
    for index in range(24):
        cfg = index % 2
        code, erasure_rate, pauli_rate = (corner, 0.35, 0.05) if cfg == 0 else (small, 0.20, 0.03)
        sample = draw(code, cfg, erasure_rate, pauli_rate, wide)
        send(cfg, sample.syndromes, sample.loss, sample.leakage)
    log.append("24 rounds, alternately on configuration 0 with faults only in the lower-right "
               "quarter of the lattice (erasure 35%, Pauli 5%) and on configuration 1 (erasure "
               "20%, Pauli 3%), each redrawn until the X lane leaves at least 12 rows, the Z lane "
               "some, the array at least 12 columns and the array solves it.")
    if reads:
        sys.exit("error: dense: correction-window reads left over")
    stream.drain()
    counters(stream)
    text = """
Dense decodes on two placements chosen for the ends of the index trees. Configuration
0 holds a distance-11 code whose lattice rows sit in the top eleven sites of
16-site groups, with checks 4 to 63 in both bases. Configuration 1 holds a
distance-7 code of the same kind with X checks 8 to 31 and Z checks 40 to 63.
Weight table 3 has about 15% of the sites at weight 2 and the rest at 6, and
CHEAP_WEIGHT is 3. Patches 0 to 7 use configuration 0 and patches 8 to 15
configuration 1, all on table 3. The frames go back to back. In order:

""" + "\n".join(f"- {line}" for line in log)
    return stream, text


CASES = {
    "workload": case_workload,
    "burst": case_burst,
    "stall": case_stall,
    "array": case_array,
    "config": case_config,
    "malformed": case_malformed,
    "registers": case_registers,
    "dense": case_dense,
}


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of bodkin_dec.")
    parser.add_argument("--elim-rows", type=int, default=DEFAULT_ROWS)
    parser.add_argument("--case", action="append", choices=sorted(CASES))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    args = parser.parse_args()
    if not 32 <= args.elim_rows <= 52:
        parser.error("ELIM_ROWS must be 32 to 52")
    for name in args.case or CASES:
        print(f"generating {name} for ELIM_ROWS {args.elim_rows}", flush=True)
        stream, text = CASES[name](args.elim_rows, args.seed)
        folder = os.path.join(args.out, name)
        write_case(folder, stream, notes(name, stream, text, args.elim_rows, args.seed))
        print(f"  {len(stream.entries)} entries, {len(stream.block.outputs)} outputs, "
              f"about {simulated_us(stream):.0f} us -> {os.path.normpath(folder)}", flush=True)


if __name__ == "__main__":
    main()
