# Check matrices, register writes and the error model

import itertools
import random
from dataclasses import dataclass, field

from bodkin_model import CHECKS, SITES, Tables, bits, run_lane, syndrome, transpose

ROW_BASE = 0x1000
COL_BASE = 0x2000
WEIGHT_BASE = 0x3000
CORRECTION_BASE = 0x4000


@dataclass
class Code:
    """Check matrices of both bases in the block's index space."""
    name: str
    rows: tuple
    sites: list
    features: dict = field(default_factory=dict)

    def cols(self, basis):
        return transpose(self.rows[basis])

    def checks(self, basis):
        return [c for c, word in enumerate(self.rows[basis]) if word]

    def tables(self, weights=None):
        weights = weights or ([0] * SITES, [0] * SITES)
        return tuple(Tables(self.rows[b], None, weights[b]) for b in (0, 1))


def rotated_surface_code(distance, site_of, first_check=0):
    """Rotated surface code: X-type plaquettes are basis 0, Z-type basis 1.

    Plaquette (i, j) covers data qubits (i-1, j-1), (i-1, j), (i, j-1) and
    (i, j). It is X-type when i + j is even. Weight-two X plaquettes sit on the
    top and bottom edges, Z plaquettes on the left and right edges. first_check
    is one check index for both bases, or an (X, Z) pair.
    """
    d = distance
    if isinstance(first_check, int):
        first_check = (first_check, first_check)
    plaquettes = ([], [])
    for i in range(d + 1):
        for j in range(d + 1):
            kind = (i + j) % 2
            on_row_edge = i in (0, d) and 0 < j < d
            on_col_edge = j in (0, d) and 0 < i < d
            interior = 0 < i < d and 0 < j < d
            if interior or (on_row_edge and kind == 0) or (on_col_edge and kind == 1):
                corners = [(r, c) for r in (i - 1, i) for c in (j - 1, j) if 0 <= r < d and 0 <= c < d]
                plaquettes[kind].append(corners)
    rows = ([0] * CHECKS, [0] * CHECKS)
    for basis in (0, 1):
        for index, corners in enumerate(plaquettes[basis]):
            for r, c in corners:
                rows[basis][first_check[basis] + index] |= 1 << site_of(r, c)
    sites = sorted(site_of(r, c) for r in range(d) for c in range(d))
    code = Code(f"d{d}", rows, sites)
    code.distance = d
    code.site_of = site_of
    return code


def distance11_site(r, c):
    # Two lattice rows share a 32-bit piece, so most rows need one piece write
    return 32 * (0, 1, 3, 4, 6, 7)[r // 2] + 16 * (r % 2) + c


def distance11(variant=0):
    if variant == 0:
        return rotated_surface_code(11, distance11_site)
    # Each lattice row in the top eleven sites of a 16-site group, checks 4 to 63, so the
    # last groups of the column trees and the last checks of the row trees are in use
    groups = (0, 1, 3, 4, 6, 7, 9, 10, 11, 13, 15)
    code = rotated_surface_code(11, lambda r, c: 16 * groups[r] + 5 + c, 4)
    code.name = "d11b"
    return code


def distance7(variant=0):
    # Checks 32 to 55, so every column word is a single last-piece write
    if variant == 0:
        pieces = (1, 2, 5, 7)
        code = rotated_surface_code(7, lambda r, c: 32 * pieces[r // 2] + 16 * (r % 2) + c + 4, 32)
    elif variant == 1:
        pieces = (0, 3, 4, 6)
        code = rotated_surface_code(7, lambda r, c: 32 * pieces[r // 2] + 16 * (r % 2) + 10 - c, 32)
    else:
        # X checks 8 to 31 and Z checks 40 to 63, both ending at the top of a tree group
        groups = (1, 3, 5, 8, 11, 13, 15)
        code = rotated_surface_code(7, lambda r, c: 16 * groups[r] + 9 + c, (8, 40))
    code.name = f"d7{'abc'[variant]}"
    return code


CHAIN_LENGTH = 24


def gadgets(elim_rows, seed=7):
    """Small hand-made structures for the directed array patterns.

    Each basis holds a three-check cycle, a check pair sharing one qubit, a
    check with an all-zero row, a row gadget and a column gadget per size. The
    X basis has one size above the Z basis, so that X plus Z reaches exactly
    elim_rows, or one more, rows or columns. The Z basis also holds a chain of
    CHAIN_LENGTH checks for long lanes (see chain_round).
    """
    rng = random.Random(seed)
    free_checks = [rng.sample(range(CHECKS), CHECKS) for _ in (0, 1)]
    free_sites = rng.sample(range(SITES), SITES)
    rows = ([0] * CHECKS, [0] * CHECKS)
    features = {}
    upper = -(-elim_rows // 2)
    sizes = ((upper, upper + 1), (elim_rows // 2,))

    def connect(basis, check, qubits):
        for qubit in qubits:
            rows[basis][check] |= 1 << qubit

    for basis in (0, 1):
        take_check = free_checks[basis].pop
        cycle_checks = [take_check() for _ in range(3)]
        # q2 takes the lowest site, so ascending order never leaves it last
        low, middle, high = sorted(free_sites.pop() for _ in range(3))
        cycle_qubits = [middle, low, high]
        for k in range(3):
            connect(basis, cycle_checks[k], [cycle_qubits[k - 1], cycle_qubits[k]])
        # q_k joins c_k and c_k+1, as in c1-q1-c2-q2-c3-q3
        features[basis, "cycle"] = (cycle_checks, cycle_qubits)

        pair_checks = [take_check() for _ in range(2)]
        pair_qubit = free_sites.pop()
        for check in pair_checks:
            connect(basis, check, [pair_qubit])
        features[basis, "pair"] = (pair_checks, [pair_qubit])

        features[basis, "zero"] = ([take_check()], [])

        for size in sizes[basis]:
            qubits = [free_sites.pop() for _ in range(6)]
            subsets = [qubits] + [list(s) for n in (2, 3) for s in itertools.combinations(qubits, n)]
            checks = [take_check() for _ in range(size)]
            for check, subset in zip(checks, subsets):
                connect(basis, check, subset)
            features[basis, "rows", size] = (checks, qubits)

            check = take_check()
            qubits = [free_sites.pop() for _ in range(size)]
            connect(basis, check, qubits)
            features[basis, "columns", size] = ([check], qubits)

    # Chain c0-q0-c1-q1-...-q(k-1), checks ascending along it
    checks = sorted(free_checks[1].pop() for _ in range(CHAIN_LENGTH))
    qubits = [free_sites.pop() for _ in range(CHAIN_LENGTH)]
    for index, check in enumerate(checks):
        connect(1, check, qubits[max(index - 1, 0):index + 1])
    features[1, "chain"] = (checks, qubits)

    sites = sorted({q for (checks, qubits) in features.values() for q in qubits})
    code = Code("gadgets", rows, sites, features)
    code.sizes = sizes
    return code


def chain_round(code, target, tables=None):
    """A round on the gadgets' chain whose Z lane takes exactly target cycles.

    The erasure covers a run of chain qubits, and the fault is one of them or
    two neighbours among them. The chain's matrix is square and triangular,
    so peeling resolves every qubit and the correction equals the fault.
    Returns (syndromes, erasure, fault), or None when no such round exists.
    """
    checks, qubits = code.features[1, "chain"]
    tables = tables or code.tables()
    length = len(qubits)
    for span in (1, 2):
        for first in range(length):
            for last in range(first + span, length + 1):
                erasure = sum(1 << q for q in qubits[first:last])
                for position in range(first, last - span + 1):
                    fault = sum(1 << q for q in qubits[position:position + span])
                    lit = syndrome(code.rows[1], fault)
                    lane = run_lane(lit, erasure, tables[1])
                    if lane.cycles == target and not (lane.inconsistent or lane.leftover):
                        return (0, lit), erasure, fault
    return None


# Register writes

def row_address(cfg, basis, check, piece):
    return ROW_BASE + cfg * 0x400 + basis * 0x200 + check * 8 + piece


def col_address(cfg, basis, qubit, piece):
    return COL_BASE + cfg * 0x400 + basis * 0x200 + qubit * 2 + piece


def weight_address(basis, table, word):
    return WEIGHT_BASE + basis * 0x100 + table * 0x20 + word


def correction_address(basis, slot, patch, piece):
    return CORRECTION_BASE + basis * 0x200 + slot * 0x80 + patch * 8 + piece


def word_writes(address_of, word, pieces):
    """Pieces that hold a one, then the last piece even when it is zero."""
    last = pieces - 1
    writes = []
    for piece in range(pieces):
        value = word >> (32 * piece) & 0xFFFFFFFF
        if value and piece != last:
            writes.append((address_of(piece), value))
    writes.append((address_of(last), word >> (32 * last) & 0xFFFFFFFF))
    return writes


def row_writes(cfg, basis, check, word):
    return word_writes(lambda p: row_address(cfg, basis, check, p), word, 8)


def col_writes(cfg, basis, qubit, word):
    return word_writes(lambda p: col_address(cfg, basis, qubit, p), word, 2)


def matrix_writes(cfg, code, extra_checks=()):
    """Both forms of both bases, limited to the checks and qubits in use."""
    writes = []
    for basis in (0, 1):
        rows = code.rows[basis]
        for check in sorted(set(code.checks(basis)) | set(extra_checks)):
            writes += row_writes(cfg, basis, check, rows[check])
        cols = code.cols(basis)
        for qubit in bits(sum(1 << q for q in code.sites)):
            if cols[qubit]:
                writes += col_writes(cfg, basis, qubit, cols[qubit])
    return writes


def weight_word(weights, word):
    return sum((weights[8 * word + k] & 0xF) << (4 * k) for k in range(8))


def weight_writes(basis, table, weights, sites):
    return [(weight_address(basis, table, word), weight_word(weights, word))
            for word in sorted({site // 8 for site in sites})]


# Error model

@dataclass
class Round:
    syndromes: tuple
    loss: int
    leakage: int
    flips: tuple

    @property
    def erasure(self):
        return self.loss | self.leakage


def sample_round(code, rng, erasure_rate, pauli_rate, stray_rate=0.0):
    """One patch-round of independent faults.

    An erased qubit is lost or leaked (rarely both) and carries a uniformly
    random Pauli. Another qubit has an X, Y or Z fault with probability
    pauli_rate. Basis 0 (X-type checks) sees Z and Y, basis 1 sees X and Y.
    stray_rate flags loss or leakage on unused sites, which no decode reads.
    """
    loss = leakage = 0
    flips = [0, 0]
    for site in code.sites:
        if rng.random() < erasure_rate:
            kind = rng.random()
            if kind < 0.45 or kind >= 0.9:
                loss |= 1 << site
            if kind >= 0.45:
                leakage |= 1 << site
            pauli = rng.randrange(4)
        elif rng.random() < pauli_rate:
            pauli = rng.randrange(1, 4)
        else:
            continue
        # 1 = X, 2 = Z, 3 = Y
        if pauli & 2:
            flips[0] |= 1 << site
        if pauli & 1:
            flips[1] |= 1 << site
    if stray_rate:
        used = set(code.sites)
        for site in range(SITES):
            if site not in used and rng.random() < stray_rate:
                if rng.random() < 0.5:
                    loss |= 1 << site
                else:
                    leakage |= 1 << site
    syndromes = tuple(syndrome(code.rows[b], flips[b]) for b in (0, 1))
    return Round(syndromes, loss, leakage, tuple(flips))
