# ============================================================================
# rates.py             decoding rate on random errors of fixed weight
# ============================================================================

import argparse
import multiprocessing
import random
import sys

import code as product
import decoder as model
import schedule as layers

# ============================================================================
# Settings
# ============================================================================

SETTINGS = ((20, 12), (8, 10))
WORKERS = 3


# ============================================================================
# Logical errors
# ============================================================================

def as_int(bits):
    return sum(1 << q for q, bit in enumerate(bits) if bit)


def support(qubits):
    return sum(1 << q for q in qubits)


def reduce_basis(rows):
    """Echelon basis over GF(2), keyed by the leading bit of each row."""
    basis = {}
    for row in rows:
        row = remainder(basis, row)
        if row:
            basis[row.bit_length() - 1] = row
    return basis


def remainder(basis, row):
    while row:
        top = row.bit_length() - 1
        if top not in basis:
            return row
        row ^= basis[top]
    return 0


def kernel(rows, width):
    """Basis of the vectors orthogonal to every row, over GF(2)."""
    pivots = {}
    for row in rows:
        for bit, pivot in pivots.items():
            if row >> bit & 1:
                row ^= pivot
        if not row:
            continue
        bit = row.bit_length() - 1
        for other in list(pivots):
            if pivots[other] >> bit & 1:
                pivots[other] ^= row
        pivots[bit] = row
    free = [q for q in range(width) if q not in pivots]
    words = []
    for q in free:
        word = 1 << q
        for bit, pivot in pivots.items():
            if pivot >> q & 1:
                word |= 1 << bit
        words.append(word)
    return words


class Judge:
    """A residual error is harmless when it is a sum of generators."""

    def __init__(self, tables):
        self.checks = [support(qubits) for qubits in tables.checks]
        self.generators = reduce_basis(support(qubits) for qubits in tables.generators)
        self.logicals = [word for word in kernel(self.checks, product.QUBITS) if remainder(self.generators, word)]

    def syndrome_weight(self, residual):
        return sum(bin(residual & check).count("1") & 1 for check in self.checks)

    def harmless(self, residual):
        return remainder(self.generators, residual) == 0

    def faults(self, tables):
        # the judge must pass a generator and flag a logical operator
        found = []
        if not self.harmless(support(tables.generators[0])):
            found.append("generator 0 judged a logical error")
        if not self.logicals or self.harmless(self.logicals[0]):
            found.append("no logical operator flagged")
        elif self.syndrome_weight(self.logicals[0]):
            found.append("logical operator with a nonzero syndrome")
        return found


# ============================================================================
# Trials
# ============================================================================

SETUP = {}


def start_worker():
    matrix = product.check_matrix()
    for pauli in ("x", "z"):
        tables = product.Tables(matrix, pauli)
        decoder = model.Decoder(tables, layers.shipped(tables))
        SETUP[pauli] = (tables, decoder, Judge(tables))


def run_trial(job):
    pauli, qubits, prior, norm = job
    tables, decoder, judge = SETUP[pauli]
    error = [0] * product.QUBITS
    for q in qubits:
        error[q] = 1
    result = decoder.decode(tables.syndrome(error), prior, norm)
    residual = as_int(error) ^ as_int(result.correction)
    weight = judge.syndrome_weight(residual)

    # the status word reports the same residual
    if weight != result.residual_weight:
        raise RuntimeError("type %s: residual weight %d, status word %d"
                           % (pauli.upper(), weight, result.residual_weight))
    return judge.harmless(residual), weight != 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trials", type=int, required=True)
    parser.add_argument("--weight", type=int, required=True)
    parser.add_argument("--seed", type=int, required=True)
    arguments = parser.parse_args()

    # judge self-check
    start_worker()
    faults = [pauli.upper() + ": " + text for pauli in ("x", "z")
              for text in SETUP[pauli][2].faults(SETUP[pauli][0])]
    for text in faults:
        print("FAIL " + text)
    if faults:
        return 1

    # same errors for both settings
    rng = random.Random(arguments.seed)
    errors = {pauli: [rng.sample(range(product.QUBITS), arguments.weight) for _ in range(arguments.trials)]
              for pauli in ("x", "z")}

    print("%d random errors of weight %d per type, seed %d, shipped tables and schedules"
          % (arguments.trials, arguments.weight, arguments.seed))
    with multiprocessing.Pool(WORKERS, initializer=start_worker) as pool:
        for pauli in ("x", "z"):
            for prior, norm in SETTINGS:
                jobs = [(pauli, qubits, prior, norm) for qubits in errors[pauli]]
                outcomes = pool.map(run_trial, jobs, chunksize=20)
                decoded = sum(1 for harmless, _ in outcomes if harmless)
                failed = len(outcomes) - decoded
                open_syndrome = sum(1 for harmless, nonzero in outcomes if not harmless and nonzero)
                print("type %s  PRIOR %2d  NORM %2d  decoded %4d of %d (%5.1f%%)  failures %4d, "
                      "nonzero residual syndrome %4d"
                      % (pauli.upper(), prior, norm, decoded, len(outcomes), 100.0 * decoded / len(outcomes),
                         failed, open_syndrome))
    return 0


if __name__ == "__main__":
    sys.exit(main())
