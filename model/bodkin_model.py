# BODKIN-DEC reference decoder

from dataclasses import dataclass, field

CHECKS = 64
SITES = 256
STEPPINGS = ("A", "B")
WEIGHT_FETCH_CYCLES = 35


def scatter_cycles(elim_rows):
    return -(-elim_rows // 6)


def grow_cap(elim_rows):
    return 220 - elim_rows - scatter_cycles(elim_rows)


def pacing_interval(elim_rows):
    return 224 - scatter_cycles(elim_rows)


def budget_cycles(lane_cycles, columns):
    """The later lane's cycles plus two for every column of both lanes."""
    return max(lane_cycles) + 2 * columns


def bits(mask):
    while mask:
        low = mask & -mask
        yield low.bit_length() - 1
        mask ^= low


def parity(mask):
    return mask.bit_count() & 1


def syndrome(rows, correction):
    """Return the syndrome that a correction lights, from the row-form words."""
    return sum(parity(word & correction) << check for check, word in enumerate(rows) if word)


class Tables:
    """Row form, column form and prior weights of one basis, as the lane sees them."""

    def __init__(self, rows, cols=None, weights=None):
        self.rows = rows
        self.cols = cols if cols is not None else transpose(rows)
        self.weights = weights if weights is not None else [0] * SITES

    def row(self, check):
        return self.rows[check]

    def col(self, qubit):
        return self.cols[qubit]

    def weight(self, qubit):
        return self.weights[qubit]


def transpose(rows):
    cols = [0] * SITES
    for check, word in enumerate(rows):
        for qubit in bits(word):
            cols[qubit] |= 1 << check
    return cols


@dataclass
class Lane:
    cycles: int = 3
    capped: bool = False
    inconsistent: bool = False
    peeled: int = 0
    leftover: int = 0
    rows: list = field(default_factory=list)


def run_lane(syndrome_bits, erasure, tables, cap=None):
    lane = Lane()

    def spend(cycles):
        lane.cycles += cycles
        if cap is not None and lane.cycles > cap:
            lane.capped = True
        return lane.capped

    # Grow through lit checks, then through erased qubits
    support = touched = visited = 0
    frontier = syndrome_bits
    first_round = True
    while frontier:
        if spend(frontier.bit_count() + 3):
            return lane
        new = 0
        for check in bits(frontier):
            visited |= 1 << check
            take = tables.row(check) if first_round else tables.row(check) & erasure
            new |= take & ~support
            support |= take
        following = 0
        if new and spend(new.bit_count() + 3):
            return lane
        for qubit in bits(new):
            touched |= tables.col(qubit)
            if erasure >> qubit & 1:
                following |= tables.col(qubit)
        frontier = following & ~visited
        first_round = False

    if syndrome_bits & ~touched:
        lane.inconsistent = True

    # Peel in sweeps until one makes no progress
    resolved_ones = done = 0
    rows = []
    while True:
        pending = touched & ~done
        if not pending:
            break
        if spend(pending.bit_count() + 3):
            return lane
        progress = False
        rows = []
        for check in bits(pending):
            word = tables.row(check)
            unresolved = word & support
            residual = (syndrome_bits >> check & 1) ^ parity(word & resolved_ones)
            if not unresolved:
                done |= 1 << check
                if residual:
                    lane.inconsistent = True
            elif not unresolved & (unresolved - 1):
                support &= ~unresolved
                if residual:
                    resolved_ones |= unresolved
                progress = True
            else:
                rows.append((check, residual))
        if not progress:
            break

    lane.peeled = resolved_ones
    lane.leftover = support
    lane.rows = rows
    return lane


@dataclass
class Array:
    solution: tuple = (0, 0)
    inconsistent: bool = False
    columns: list = field(default_factory=list)
    pivots: int = 0
    settled_step: int = 0
    steps: int = 0
    cycles: int = 0


def cheap_first(lane, erasure, tables, cheap_weight):
    leftover = list(bits(lane.leftover))
    cheap = [q for q in leftover if erasure >> q & 1 or tables.weight(q) <= cheap_weight]
    return cheap + [q for q in leftover if q not in cheap]


def eliminate(lanes, erasure, tables, cheap_weight, size, stepping="A"):
    if stepping not in STEPPINGS:
        raise ValueError(f"unknown stepping {stepping!r}")
    array = Array()

    # Load columns cheap first, X lane ahead of Z lane
    for basis in (0, 1):
        for qubit in cheap_first(lanes[basis], erasure, tables[basis], cheap_weight):
            array.columns.append((basis, qubit))

    # Place X rows from the top, Z rows from the bottom
    coefficients = [0] * size
    residuals = [0] * size
    placed = [(index, 0, entry) for index, entry in enumerate(lanes[0].rows)]
    placed += [(size - 1 - index, 1, entry) for index, entry in enumerate(lanes[1].rows)]
    for position, basis, (check, residual) in placed:
        residuals[position] = residual
        for index, (column_basis, qubit) in enumerate(array.columns):
            if column_basis == basis and tables[basis].col(qubit) >> check & 1:
                coefficients[position] |= 1 << index

    # Step column by column, lowest unpivoted row pivots
    # settled is the first step whose search sees every unpivoted residual at zero, where the
    # B stepping's stop term ends the pass
    pivot_column = [None] * size
    settled = None
    stopped = False
    for index in range(len(array.columns)):
        if settled is None and not any(residuals[r] for r in range(size) if pivot_column[r] is None):
            settled = index
            if stepping == "B":
                stopped = True
                break
        array.steps += 1
        hits = [r for r in range(size) if pivot_column[r] is None and coefficients[r] >> index & 1]
        if not hits:
            continue
        pivot = hits[0]
        pivot_column[pivot] = index
        array.pivots += 1
        for r in range(size):
            if r != pivot and coefficients[r] >> index & 1:
                coefficients[r] ^= coefficients[pivot]
                residuals[r] ^= residuals[pivot]
    array.inconsistent = any(residuals[r] for r in range(size) if pivot_column[r] is None)
    if settled is None and not array.inconsistent:
        settled = len(array.columns)
    array.settled_step = settled

    # Count two cycles a step and one for the final flag update. A stop takes the settled step's
    # search cycle and makes the final update in place of its XOR cycle.
    array.cycles = 2 * array.steps + 1 + stopped

    # Read each pivot row's residual into its column's qubit
    solution = [0, 0]
    for r in range(size):
        if pivot_column[r] is not None and residuals[r]:
            basis, qubit = array.columns[pivot_column[r]]
            solution[basis] |= 1 << qubit
    array.solution = tuple(solution)
    return array


@dataclass
class Analysis:
    lanes: tuple
    array: Array = None
    rows: int = 0
    columns: int = 0


def analyse(syndromes, erasure, tables, cheap_weight, elim_rows=52, stepping="A"):
    """Run both lanes to completion and the array on whatever they leave."""
    lanes = tuple(run_lane(syndromes[b], erasure, tables[b]) for b in (0, 1))
    rows = sum(len(lane.rows) for lane in lanes)
    columns = sum(lane.leftover.bit_count() for lane in lanes)
    array = None
    if columns and not any(lane.inconsistent for lane in lanes):
        array = eliminate(lanes, erasure, tables, cheap_weight, max(elim_rows, rows), stepping)
    return Analysis(lanes, array, rows, columns)


@dataclass
class Decode:
    corrections: tuple
    flag: bool
    fallback_used: bool
    reasons: tuple
    lane_cycles: tuple
    rows: int
    columns: int
    settled_step: int = None
    array_cycles: int = None

    @property
    def budget(self):
        return budget_cycles(self.lane_cycles, self.columns)


def judge(analysis, elim_rows):
    """Apply the flag conditions of one ELIM_ROWS setting to a full analysis."""
    cap = grow_cap(elim_rows)
    lanes = analysis.lanes
    reasons = []
    if any(lane.cycles > cap for lane in lanes):
        reasons.append("lane cap")
    if any(lane.inconsistent for lane in lanes) and not reasons:
        reasons.append("lane inconsistent")
    if not reasons and analysis.rows > elim_rows:
        reasons.append("row overflow")
    if not reasons and analysis.columns > elim_rows:
        reasons.append("column overflow")
    lane_cycles = tuple(lane.cycles for lane in lanes)
    if not reasons and budget_cycles(lane_cycles, analysis.columns) > cap:
        reasons.append("cycle budget")
    fallback_used = not reasons and analysis.columns > 0
    settled = array_cycles = None
    if fallback_used:
        settled = analysis.array.settled_step
        array_cycles = analysis.array.cycles
        if analysis.array.inconsistent:
            reasons.append("array inconsistent")
    flag = bool(reasons)
    if flag:
        corrections = (0, 0)
    elif fallback_used:
        corrections = tuple(lanes[b].peeled | analysis.array.solution[b] for b in (0, 1))
    else:
        corrections = tuple(lane.peeled for lane in lanes)
    return Decode(corrections, flag, fallback_used, tuple(reasons), lane_cycles,
                  analysis.rows, analysis.columns, settled, array_cycles)


def latency_cycles(result, elim_rows):
    """First-beat latency of the X and Z bases, from the cycle that accepts beat 4, with pf_ready high.

    The lane count already holds the three cycles of the syndrome and erasure read. A decode that
    reaches the lane cap is not timed and gives None.
    """
    if "lane cap" in result.reasons:
        return None
    lanes = max(max(result.lane_cycles), WEIGHT_FETCH_CYCLES)

    # Hand-over, then the load and the pass, or the skip cycle
    if result.fallback_used:
        ready = lanes + 1 + elim_rows + 2 + result.array_cycles
    else:
        ready = lanes + 1 + 1

    # Scatter, then the correction write, the macro read and the first beat
    first = ready + scatter_cycles(elim_rows) + 4
    return first, first + 4


def decode(syndromes, erasure, tables, cheap_weight, elim_rows, stepping="A"):
    """Decode one patch-round: syndromes and tables are (X, Z) pairs."""
    cap = grow_cap(elim_rows)
    lanes = tuple(run_lane(syndromes[b], erasure, tables[b], cap) for b in (0, 1))
    if any(lane.capped for lane in lanes):
        return Decode((0, 0), True, False, ("lane cap",), tuple(lane.cycles for lane in lanes), 0, 0)

    rows = sum(len(lane.rows) for lane in lanes)
    columns = sum(lane.leftover.bit_count() for lane in lanes)
    within = 0 < columns <= elim_rows and rows <= elim_rows
    within = within and budget_cycles([lane.cycles for lane in lanes], columns) <= cap
    array = None
    if within and not any(lane.inconsistent for lane in lanes):
        array = eliminate(lanes, erasure, tables, cheap_weight, elim_rows, stepping)
    return judge(Analysis(lanes, array, rows, columns), elim_rows)
