# ============================================================================
# code.py              classical code search and product code tables
# ============================================================================
"""Classical code search and the hypergraph-product tables of both Pauli types.

The classical check matrix H (12 x 16) is drawn from one seeded random stream.
Candidates are built column class by column class: the columns v with the same
value of v mod 4 form a class, and the four columns of a class split the twelve
rows into four disjoint triples. Every row then holds one column of each class,
so H is (3,4)-regular, and the steps G(c, g) = {(c, v) : v mod 4 = g} cover the
diagonal posterior banks of four lanes exactly. The first candidate of rank 12
whose kernel has minimum distance exactly 6 is taken.

Run `python3 model/code.py` to print H, the seed and the table checks.
"""

import random
import sys

# ============================================================================
# Sizes
# ============================================================================

ROWS = 12
COLUMNS = 16
CLASSES = 4
SEED = 0

A_QUBITS = COLUMNS * COLUMNS
B_QUBITS = ROWS * ROWS
QUBITS = A_QUBITS + B_QUBITS
CHECKS = ROWS * COLUMNS
GENERATORS = COLUMNS * ROWS
WEIGHT = 7
LIST_SLOTS = 16
NONE = 255


# ============================================================================
# Classical code
# ============================================================================

def candidate(rng):
    rows = [0] * ROWS
    for group in range(CLASSES):
        order = list(range(ROWS))
        rng.shuffle(order)
        for position in range(COLUMNS // CLASSES):
            column = group + CLASSES * position
            for row in order[3 * position:3 * position + 3]:
                rows[row] |= 1 << column
    return rows


def gf2_rank(rows, width):
    rows = list(rows)
    rank = 0
    for bit in range(width):
        pivot = next((i for i in range(rank, len(rows)) if rows[i] >> bit & 1), None)
        if pivot is None:
            continue
        rows[rank], rows[pivot] = rows[pivot], rows[rank]
        for i in range(len(rows)):
            if i != rank and rows[i] >> bit & 1:
                rows[i] ^= rows[rank]
        rank += 1
    return rank


def kernel_words(rows):
    words = []
    for word in range(1, 1 << COLUMNS):
        if all(bin(word & row).count("1") % 2 == 0 for row in rows):
            words.append(word)
    return words


def minimum_distance(rows):
    return min(bin(word).count("1") for word in kernel_words(rows))


def search(seed=SEED, limit=1000):
    rng = random.Random(seed)
    for attempt in range(limit):
        rows = candidate(rng)
        if gf2_rank(rows, COLUMNS) != ROWS:
            continue
        if minimum_distance(rows) != 6:
            continue
        return attempt, rows
    raise RuntimeError("no code found within %d candidates" % limit)


def check_matrix(seed=SEED):
    _, rows = search(seed)
    return [[row >> u & 1 for u in range(COLUMNS)] for row in rows]


# ============================================================================
# Qubit numbering
# ============================================================================

def qubit_a(u, v):
    return COLUMNS * u + v


def qubit_b(c, d):
    return A_QUBITS + ROWS * c + d


def qubit_name(q):
    if q < A_QUBITS:
        return "A(%d,%d)" % divmod(q, COLUMNS)
    return "B(%d,%d)" % divmod(q - A_QUBITS, ROWS)


def transpose_qubit(q):
    if q < A_QUBITS:
        u, v = divmod(q, COLUMNS)
        return qubit_a(v, u)
    c, d = divmod(q - A_QUBITS, ROWS)
    return qubit_b(d, c)


# ============================================================================
# Product tables
# ============================================================================

class Tables:
    """Check and generator tables of one Pauli type in the shared numbering."""

    def __init__(self, matrix, pauli):
        self.matrix = matrix
        self.pauli = pauli
        row_support = [[u for u in range(COLUMNS) if matrix[c][u]] for c in range(ROWS)]
        column_support = [[c for c in range(ROWS) if matrix[c][u]] for u in range(COLUMNS)]

        # type X checks (c,v) and generators (u,d)
        x_checks = []
        for c in range(ROWS):
            for v in range(COLUMNS):
                qubits = [qubit_a(u, v) for u in row_support[c]]
                qubits += [qubit_b(c, d) for d in column_support[v]]
                x_checks.append(qubits)
        x_generators = []
        for u in range(COLUMNS):
            for d in range(ROWS):
                qubits = [qubit_a(u, v) for v in row_support[d]]
                qubits += [qubit_b(c, d) for c in column_support[u]]
                x_generators.append(qubits)

        # type Z swaps the roles
        if pauli == "x":
            self.checks = x_checks
            self.generators = x_generators
        elif pauli == "z":
            self.checks = x_generators
            self.generators = x_checks
        else:
            raise ValueError("pauli type must be x or z")

        self.qubit_checks = [[] for _ in range(QUBITS)]
        for k, qubits in enumerate(self.checks):
            for q in qubits:
                self.qubit_checks[q].append(k)

        # generator check lists, masks and check-to-generator lists
        self.check_list = []
        self.masks = []
        self.check_generators = [[] for _ in range(CHECKS)]
        for g, qubits in enumerate(self.generators):
            met = sorted({k for q in qubits for k in self.qubit_checks[q]})
            masks = []
            for k in met:
                members = set(self.checks[k])
                masks.append(sum(1 << i for i, q in enumerate(qubits) if q in members))
                self.check_generators[k].append(g)
            self.check_list.append(met + [NONE] * (LIST_SLOTS - len(met)))
            self.masks.append(masks + [0] * (LIST_SLOTS - len(masks)))
        self.check_generators = [sorted(gens) + [NONE] * (LIST_SLOTS - len(gens))
                                 for gens in self.check_generators]

    # table words, packed as the configuration packets carry them
    def check_list_word(self, g):
        return sum(k << (8 * j) for j, k in enumerate(self.check_list[g]))

    def mask_word(self, g):
        return sum(m << (7 * j) for j, m in enumerate(self.masks[g]))

    def check_generators_word(self, k):
        return sum(g << (8 * j) for j, g in enumerate(self.check_generators[k]))

    def generator_qubits_word(self, g):
        return sum(q << (9 * i) for i, q in enumerate(self.generators[g]))

    def syndrome(self, error):
        return [sum(error[q] for q in qubits) & 1 for qubits in self.checks]


# ============================================================================
# Table checks
# ============================================================================

def verify(tables):
    errors = []
    if len(tables.checks) != CHECKS or len(tables.generators) != GENERATORS:
        errors.append("wrong number of checks or generators")
    for k, qubits in enumerate(tables.checks):
        if len(set(qubits)) != WEIGHT:
            errors.append("check %d has weight %d" % (k, len(set(qubits))))
    for g, qubits in enumerate(tables.generators):
        if len(set(qubits)) != WEIGHT:
            errors.append("generator %d has weight %d" % (g, len(set(qubits))))
        met = [k for k in tables.check_list[g] if k != NONE]
        if len(met) != 12:
            errors.append("generator %d meets %d checks" % (g, len(met)))
        for j, k in enumerate(met):
            overlap = len(set(qubits) & set(tables.checks[k]))
            if overlap != 2 or bin(tables.masks[g][j]).count("1") != 2:
                errors.append("generator %d meets check %d on %d qubits" % (g, k, overlap))
        for k in range(CHECKS):
            if len(set(qubits) & set(tables.checks[k])) % 2:
                errors.append("generator %d anticommutes with check %d" % (g, k))
    for k in range(CHECKS):
        gens = [g for g in tables.check_generators[k] if g != NONE]
        if len(gens) != 12 or any(k not in tables.check_list[g] for g in gens):
            errors.append("check %d has a wrong generator list" % k)
    return errors


# ============================================================================
# Report
# ============================================================================

def main():
    attempt, rows = search()
    matrix = [[row >> u & 1 for u in range(COLUMNS)] for row in rows]
    print("seed %d, candidate %d" % (SEED, attempt))
    for line in matrix:
        print("".join(str(bit) for bit in line))
    words = kernel_words(rows)
    weights = sorted(bin(word).count("1") for word in words)
    print("rank %d, kernel dimension %d, weights %s" % (gf2_rank(rows, COLUMNS), (len(words) + 1).bit_length() - 1, weights))
    failed = False
    for pauli in ("x", "z"):
        errors = verify(Tables(matrix, pauli))
        print("type %s: %s" % (pauli.upper(), "tables correct" if not errors else "%d errors" % len(errors)))
        for error in errors[:10]:
            print("  " + error)
        failed = failed or bool(errors)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
