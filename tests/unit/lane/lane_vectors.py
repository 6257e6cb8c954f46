#!/usr/bin/env python3
# Lane test vectors

import argparse
import random
import sys

CHECKS = 64
QUBITS = 256
TABLES = 8
RESULT_FLOOR = 35


def grow_cap(elim_rows):
    return 220 - elim_rows - (elim_rows + 5) // 6


def ascending(mask):
    index = 0
    while mask:
        if mask & 1:
            yield index
        mask >>= 1
        index += 1


def popcount(mask):
    return bin(mask).count("1")


def columns_of(rows):
    columns = [0] * QUBITS
    for check, row in enumerate(rows):
        for qubit in ascending(row):
            columns[qubit] |= 1 << check
    return columns


def decode(rows, columns, syndrome, erasure):
    """Grow and peel as the pseudo-code does, counting the cycles."""
    count = 3

    # Grow
    support = touched = visited = 0
    frontier = syndrome
    first_round = True
    while frontier:
        count += popcount(frontier) + 3
        new = 0
        for check in ascending(frontier):
            visited |= 1 << check
            take = rows[check] if first_round else rows[check] & erasure
            new |= take & ~support
            support |= take
        reached = 0
        if new:
            count += popcount(new) + 3
        for qubit in ascending(new):
            touched |= columns[qubit]
            if (erasure >> qubit) & 1:
                reached |= columns[qubit]
        frontier = reached & ~visited
        first_round = False

    lit_outside = (syndrome & ~touched) != 0

    # Peel
    peeled = done = 0
    done_residual = False
    listed = []
    while True:
        pending = touched & ~done
        if not pending:
            break
        count += popcount(pending) + 3
        progress = False
        listed = []
        for check in ascending(pending):
            unresolved = rows[check] & support
            residual = ((syndrome >> check) & 1) ^ (popcount(rows[check] & peeled) & 1)
            if unresolved == 0:
                done |= 1 << check
                if residual:
                    done_residual = True
            elif popcount(unresolved) == 1:
                support &= ~unresolved
                if residual:
                    peeled |= unresolved
                progress = True
            else:
                listed.append((check, residual))
        if not progress:
            break

    return {
        "count": count,
        "lit_outside": lit_outside,
        "done_residual": done_residual,
        "leftover": support,
        "peeled": peeled,
        "listed": listed,
    }


def cheap_mask(weights, table, cheap_weight, erasure):
    mask = 0
    for qubit in range(QUBITS):
        if (erasure >> qubit) & 1 or weights[table][qubit] <= cheap_weight:
            mask |= 1 << qubit
    return mask


def expect(rows, columns, weights, case, elim_rows):
    cap = grow_cap(elim_rows)
    result = decode(rows, columns, case["syndrome"], case["erasure"])
    overflow = result["count"] > cap
    delivered = cap if overflow else result["count"]
    cheap = cheap_mask(weights, case["table"], case["cheap_weight"], case["erasure"])
    leftover = result["leftover"]
    order = list(ascending(leftover & cheap)) + list(ascending(leftover & ~cheap))
    row_check = 0
    row_residual = 0
    for entry, (check, residual) in enumerate(result["listed"][:elim_rows]):
        row_check |= check << (6 * entry)
        row_residual |= residual << entry
    result.update({
        "overflow": overflow,
        "flag": overflow or result["lit_outside"] or result["done_residual"],
        "latency": max(delivered, RESULT_FLOOR) - 2,
        "cycles": delivered,
        "columns": popcount(leftover),
        "rows": len(result["listed"]),
        "row_check": row_check,
        "row_residual": row_residual,
        "order": order,
        "cheap_first": popcount(leftover & cheap) > 0 and popcount(leftover & ~cheap) > 0,
    })
    return result


# Check matrices

def spread(index, step, offset, size):
    return (index * step + offset) % size


def planar_matrix():
    """Matching graph of a small planar code, checks on a 6 x 6 grid with boundary edges left and right."""
    side = 6
    edges = []
    for r in range(side):
        edges.append([(r, 0)])
        for c in range(side - 1):
            edges.append([(r, c), (r, c + 1)])
        edges.append([(r, side - 1)])
    for r in range(side - 1):
        for c in range(side):
            edges.append([(r, c), (r + 1, c)])
    rows = [0] * CHECKS
    for number, edge in enumerate(edges):
        qubit = spread(number, 3, 5, QUBITS)
        for r, c in edge:
            rows[spread(r * side + c, 5, 7, CHECKS)] |= 1 << qubit
    return rows


def random_matrix(rng):
    """Sparse matrix of full size, column weights 1 to 3."""
    rows = [0] * CHECKS
    for qubit in range(QUBITS):
        weight = rng.choices([1, 2, 3], weights=[40, 50, 10])[0]
        for check in rng.sample(range(CHECKS), weight):
            rows[check] |= 1 << qubit
    return rows


def crafted_matrix(rng, elim_rows):
    """Check 63 has no qubit. Qubit pairs 250/251, 252/253 and 254/255 span
    ELIM_ROWS + 2, ELIM_ROWS and ELIM_ROWS + 1 checks, from checks 58, 59 and 60."""
    rows = [0] * CHECKS
    spans = {58: (250, elim_rows + 1), 59: (252, elim_rows - 1), 60: (254, elim_rows)}
    for start, (qubit, last) in spans.items():
        for check in [start] + list(range(last)):
            rows[check] |= (1 << qubit) | (1 << (qubit + 1))
    plain = list(range(58)) + [61, 62]
    for qubit in range(240):
        for check in rng.sample(plain, rng.choice([1, 2, 2, 3])):
            rows[check] |= 1 << qubit
    return rows


# Cases

def syndrome_of(columns, error):
    syndrome = 0
    for qubit in ascending(error):
        syndrome ^= columns[qubit]
    return syndrome


def random_mask(rng, width, density):
    mask = 0
    for bit in range(width):
        if rng.random() < density:
            mask |= 1 << bit
    return mask


def used_qubits(columns):
    return [qubit for qubit in range(QUBITS) if columns[qubit]]


def erasure_chain(rng, rows, columns, length):
    """Walk from qubit to qubit through common checks."""
    qubit = rng.choice(used_qubits(columns))
    chain = [qubit]
    for _ in range(length - 1):
        check = rng.choice(list(ascending(columns[qubit])))
        choices = [q for q in ascending(rows[check]) if q not in chain]
        if not choices:
            break
        qubit = rng.choice(choices)
        chain.append(qubit)
    mask = 0
    for qubit in chain:
        mask |= 1 << qubit
    return mask


def make_case(rng, kind, rows, columns):
    qubits = used_qubits(columns)
    erasure = 0
    if kind == "zero":
        syndrome = 0
        erasure = random_mask(rng, QUBITS, 0.05)
    elif kind == "single":
        syndrome = columns[rng.choice(qubits)]
    elif kind == "boundary":
        edge = [q for q in qubits if popcount(columns[q]) == 1]
        syndrome = columns[rng.choice(edge)]
    elif kind == "pair":
        error = (1 << rng.choice(qubits)) | (1 << rng.choice(qubits))
        syndrome = syndrome_of(columns, error)
    elif kind == "chain":
        erasure = erasure_chain(rng, rows, columns, rng.randint(2, 10))
        syndrome = syndrome_of(columns, erasure & random_mask(rng, QUBITS, 0.5))
    elif kind == "erasure":
        erasure = random_mask(rng, QUBITS, rng.choice([0.01, 0.02, 0.04, 0.1]))
        error = erasure & random_mask(rng, QUBITS, 0.5)
        if rng.random() < 0.5:
            error |= 1 << rng.choice(qubits)
        syndrome = syndrome_of(columns, error)
    elif kind == "lit":
        syndrome = random_mask(rng, CHECKS, rng.choice([0.02, 0.04, 0.08, 0.2]))
        if rng.random() < 0.3:
            erasure = random_mask(rng, QUBITS, 0.03)
    else:
        raise ValueError(kind)
    return {"syndrome": syndrome, "erasure": erasure}


def hex_word(value, bits):
    return format(value, "0{}x".format((bits + 3) // 4))


class Writer:
    def __init__(self, elim_rows):
        self.elim_rows = elim_rows
        self.lines = []
        self.cases = []

    def matrix(self, cfg, rows):
        self.lines.append("matrix {}".format(cfg))
        self.lines.extend(hex_word(row, QUBITS) for row in rows)
        self.lines.extend(hex_word(column, CHECKS) for column in columns_of(rows))

    def weights(self, weights):
        self.lines.append("weights")
        for table in range(TABLES):
            for word in range(32):
                value = 0
                for part in range(8):
                    value |= weights[table][8 * word + part] << (4 * part)
                self.lines.append(hex_word(value, 32))

    def case(self, name, cfg, case, result, rng):
        self.cases.append((name, result))
        fields = [
            "case", name, cfg, case["table"], case["cheap_weight"],
            rng.randrange(4), rng.randrange(16),
            hex_word(case["syndrome"], CHECKS), hex_word(case["erasure"], QUBITS),
            int(result["flag"]), int(result["overflow"]), result["count"], result["cycles"], result["latency"],
            result["columns"], result["rows"],
            hex_word(result["peeled"], QUBITS),
            hex_word(result["row_check"], 6 * self.elim_rows),
            hex_word(result["row_residual"], self.elim_rows),
            len(result["order"]),
        ]
        fields.extend(format(qubit, "02x") for qubit in result["order"])
        self.lines.append(" ".join(str(field) for field in fields))

    def text(self):
        return "\n".join(self.lines + ["end", ""])


def main():
    parser = argparse.ArgumentParser(description="Write lane test vectors.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--elim-rows", type=int, default=48)
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    elim_rows = arguments.elim_rows
    cap = grow_cap(elim_rows)
    writer = Writer(elim_rows)

    weights = [[rng.randrange(16) for _ in range(QUBITS)] for _ in range(TABLES)]
    writer.weights(weights)

    def add(name, cfg, rows, case):
        case.setdefault("table", rng.randrange(TABLES))
        case.setdefault("cheap_weight", rng.randrange(16))
        result = expect(rows, columns_of(rows), weights, case, elim_rows)
        writer.case(name, cfg, case, result, rng)
        return result

    def search(name, cfg, rows, kinds, accept, wanted, tries=20000):
        found = 0
        columns = columns_of(rows)
        for _ in range(tries):
            case = make_case(rng, rng.choice(kinds), rows, columns)
            case["table"] = rng.randrange(TABLES)
            case["cheap_weight"] = rng.randrange(16)
            result = expect(rows, columns, weights, case, elim_rows)
            if accept(result):
                writer.case(name, cfg, case, result, rng)
                found += 1
                if found == wanted:
                    return
        sys.exit("lane vectors: found only {} of {} '{}' cases".format(found, wanted, name))

    planar = planar_matrix()
    full = random_matrix(rng)
    crafted = crafted_matrix(rng, elim_rows)
    plain_kinds = ["single", "boundary", "pair", "chain", "erasure", "lit"]

    # Load the small matrix into configuration 0 and the full one into 1
    writer.matrix(0, planar)
    writer.matrix(1, full)
    for cfg, rows in ((0, planar), (1, full)):
        columns = columns_of(rows)
        add("zero", cfg, rows, make_case(rng, "zero", rows, columns))
        for kind in plain_kinds:
            for _ in range(14):
                add(kind, cfg, rows, make_case(rng, kind, rows, columns))
        add("cheap_all", cfg, rows, dict(make_case(rng, "chain", rows, columns), cheap_weight=15))
        add("cheap_none", cfg, rows, dict(make_case(rng, "pair", rows, columns), cheap_weight=0))
        search("stopping", cfg, rows, ["chain", "erasure"],
               lambda r: r["rows"] > 0 and not r["flag"], 6)
        search("done_residual", cfg, rows, ["lit"],
               lambda r: r["done_residual"] and not r["lit_outside"] and not r["overflow"], 3)
    search("cap_exact", 1, full, ["erasure", "lit"], lambda r: r["count"] == cap, 3)
    search("cap_below", 1, full, ["erasure", "lit"], lambda r: r["count"] == cap - 1, 2)
    search("cap_over", 1, full, ["erasure", "lit"], lambda r: r["count"] == cap + 1, 3)
    search("cap_far", 1, full, ["erasure", "lit"], lambda r: r["count"] > cap + 20, 3)
    search("floor", 0, planar, ["single", "pair", "boundary", "chain"],
           lambda r: r["count"] in (RESULT_FLOOR - 1, RESULT_FLOOR, RESULT_FLOOR + 1), 3)

    # Replace the small matrix with the crafted one
    writer.matrix(0, crafted)
    columns = columns_of(crafted)
    for start, name in ((59, "list_full"), (60, "list_drop_one"), (58, "list_drop_two")):
        add(name, 0, crafted, {"syndrome": 1 << start, "erasure": 0})
    add("empty_row", 0, crafted, {"syndrome": 1 << 63, "erasure": 0})
    add("empty_row_mixed", 0, crafted, {"syndrome": (1 << 63) | columns[rng.randrange(240)], "erasure": 0})
    for kind in plain_kinds:
        for _ in range(6):
            add(kind, 0, crafted, make_case(rng, kind, crafted, columns))
    for kind in plain_kinds:
        for _ in range(6):
            add(kind, 1, full, make_case(rng, kind, full, columns_of(full)))

    # Refuse vectors that miss a required case
    def having(test):
        return sum(1 for _, result in writer.cases if test(result))

    # A list past ELIM_ROWS needs a sweep of ELIM_ROWS + 1 checks within the cap
    long_lists = 3 + 4 + 5 + (elim_rows + 2) + 3 <= cap
    coverage = {
        "single fault": having(lambda r: r["count"] > 3 and not r["flag"] and r["rows"] == 0),
        "lit check outside T": having(lambda r: r["lit_outside"]),
        "done check with residual": having(lambda r: r["done_residual"] and not r["lit_outside"]),
        "stopping set, unflagged": having(lambda r: r["rows"] > 0 and not r["flag"]),
        "overflow": having(lambda r: r["overflow"]),
        "count at the cap": having(lambda r: r["count"] == cap),
        "row list of exactly N": having(lambda r: r["rows"] == elim_rows and not r["overflow"]),
        "row list past N": having(lambda r: r["rows"] > elim_rows and not r["overflow"]),
        "cheap and expensive leftovers": having(lambda r: r["cheap_first"] and not r["flag"]),
        "result at the floor": having(lambda r: r["latency"] == RESULT_FLOOR - 2),
        "no leftover column": having(lambda r: r["columns"] == 0 and not r["flag"]),
    }
    for name, count in coverage.items():
        print("lane vectors: {:32s} {:4d}".format(name, count))
        if count == 0 and (long_lists or "row list" not in name):
            sys.exit("lane vectors: no case for '{}'".format(name))

    with open(arguments.out, "w") as handle:
        handle.write(writer.text())
    print("lane vectors: {} cases, GROW_CAP {}, written to {}".format(len(writer.cases), cap, arguments.out))


if __name__ == "__main__":
    main()
