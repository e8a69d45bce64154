# ============================================================================
# selftest.py          quick checks of code, schedules and decoder
# ============================================================================

import sys

import code as product
import decoder as model
import schedule as layers

FAILURES = []


def expect(condition, text):
    print("%s %s" % ("ok  " if condition else "FAIL", text))
    if not condition:
        FAILURES.append(text)


def main():
    # code
    attempt, rows = product.search()
    matrix = product.check_matrix()
    expect(product.gf2_rank(rows, product.COLUMNS) == 12, "H has rank 12")
    expect(product.minimum_distance(rows) == 6, "kernel distance is 6")
    expect(all(sum(row) == 4 for row in matrix), "row weight 4")
    expect(all(sum(row[u] for row in matrix) == 3 for u in range(16)), "column weight 3")

    for pauli in ("x", "z"):
        tables = product.Tables(matrix, pauli)
        expect(not product.verify(tables), "type %s tables" % pauli.upper())

        # schedules
        schedule = layers.shipped(tables)
        expect(not layers.validate(tables, schedule), "type %s schedule valid" % pauli.upper())
        expect(layers.minimum_gap(tables, schedule) >= layers.SPACING, "type %s schedule spacing" % pauli.upper())

        # decoder
        decoder = model.Decoder(tables, schedule)
        zero = decoder.decode([0] * product.CHECKS, 8, 10)
        expect(zero.stop == model.STOP_BP_ZERO and not any(zero.correction) and zero.iterations == 1,
               "type %s zero syndrome gives zero correction, BP_ZERO" % pauli.upper())
        for q in (0, 255, 256, 399):
            error = [0] * product.QUBITS
            error[q] = 1
            result = decoder.decode(tables.syndrome(error), 8, 10)
            expect(result.correction == error and result.converged,
                   "type %s weight-1 error on %s corrected" % (pauli.upper(), product.qubit_name(q)))

    # faulty schedules
    tables = product.Tables(matrix, "x")
    schedule = layers.shipped(tables)
    spacing = layers.build_spacing_fault(tables, schedule)
    expect(spacing is not None and bool(layers.validate(tables, spacing)), "spacing-D schedule rejected")
    expect(spacing is not None and not layers.validate(tables, spacing, layers.PIPELINE_DISTANCE),
           "spacing-D schedule has no other fault")
    conflict = layers.build_bank_fault(tables, schedule)
    expect(conflict is not None and any("bank" in e for e in layers.validate(tables, conflict)),
           "bank conflict rejected")
    expect(conflict is not None and model.Decoder(tables, conflict).conflict, "decoder flags the bank conflict")

    print("selftest %s" % ("failed: %d" % len(FAILURES) if FAILURES else "passed"))
    return 1 if FAILURES else 0


if __name__ == "__main__":
    sys.exit(main())
