# ============================================================================
# schedule.py          posterior banks and layer schedule builder
# ============================================================================
"""Posterior bank map and layer schedule builder.

A schedule step holds one check per lane. The 7L posteriors of a step must lie
in 7L different banks, and two checks that share a qubit must be at least
D + 1 = 4 steps apart, also across the wrap from the last step of an iteration
to the first step of the next. The builder first splits the checks into steps
(exact cover of the banks, Algorithm X over all bank-covering check groups) and
then orders the steps by a seeded depth-first search.

    python3 model/schedule.py              build and check L = 3..6, both types
    python3 model/schedule.py --selftest   the checker must reject planted faults
"""

import argparse
import random
import sys

import code as product

# ============================================================================
# Sizes
# ============================================================================

PIPELINE_DISTANCE = 3
SPACING = PIPELINE_DISTANCE + 1
SLOT_BITS = 9
LANE_BITS = 63
IDLE = 255
SEED = 1


def step_count(lanes):
    return -(-product.CHECKS // lanes)


# ============================================================================
# Posterior banks
# ============================================================================

class Store:
    """Bank and entry of every qubit, and the storage address built from them."""

    def __init__(self, lanes, bank, entry, name):
        self.lanes = lanes
        self.bank = bank
        self.entry = entry
        self.name = name
        self.banks = max(bank) + 1
        self.entries = max(entry) + 1
        self.address = [b * self.entries + e for b, e in zip(bank, entry)]
        self.qubit_at = {a: q for q, a in enumerate(self.address)}
        if len(self.qubit_at) != product.QUBITS:
            raise ValueError("bank map %s places two qubits in one entry" % name)

    def bank_of_address(self, address):
        return address // self.entries


def diagonal_store():
    bank = []
    entry = []
    for q in range(product.QUBITS):
        if q < product.A_QUBITS:
            u, v = divmod(q, product.COLUMNS)
            bank.append((u + v) % product.COLUMNS)
            entry.append(u)
        else:
            c, d = divmod(q - product.A_QUBITS, product.ROWS)
            bank.append(product.COLUMNS + (c + d) % product.ROWS)
            entry.append(c)
    return Store(4, bank, entry, "diagonal")


def modulo_store(lanes):
    banks = 7 * lanes
    return Store(lanes, [q % banks for q in range(product.QUBITS)],
                 [q // banks for q in range(product.QUBITS)], "q mod %d" % banks)


def bank_loads(store, tables):
    loads = [0] * store.banks
    for qubits in tables.checks:
        for q in qubits:
            loads[store.bank[q]] += 1
    return loads


# ============================================================================
# Step groups
# ============================================================================

def check_banks(tables, store):
    return [frozenset(store.bank[q] for q in qubits) for qubits in tables.checks]


def exact_groups(tables, store, lanes):
    """Every set of `lanes` checks whose posteriors hit every bank once."""
    banks = check_banks(tables, store)
    usable = [k for k in range(product.CHECKS) if len(banks[k]) == product.WEIGHT]
    holders = {b: [k for k in usable if b in banks[k]] for b in range(store.banks)}
    groups = set()

    def extend(group, covered):
        if len(covered) == store.banks:
            groups.add(frozenset(group))
            return
        open_banks = [b for b in range(store.banks) if b not in covered]
        choices = {b: [k for k in holders[b] if not banks[k] & covered] for b in open_banks}
        bank = min(open_banks, key=lambda b: len(choices[b]))
        for k in choices[bank]:
            extend(group + [k], covered | banks[k])

    extend([], frozenset())
    return sorted(sorted(group) for group in groups)


def exact_cover(items, options, rng, limit=200000):
    """Algorithm X with a seeded choice order; returns option indices or None."""
    holders = {i: set() for i in items}
    for index, option in enumerate(options):
        for i in option:
            holders[i].add(index)
    chosen = []
    visits = [0]

    def select(index):
        removed = []
        for i in options[index]:
            for other in holders[i]:
                for j in options[other]:
                    if j != i:
                        holders[j].discard(other)
            removed.append(holders.pop(i))
        return removed

    def deselect(index, removed):
        for i in reversed(options[index]):
            holders[i] = removed.pop()
            for other in holders[i]:
                for j in options[other]:
                    if j != i:
                        holders[j].add(other)

    def search():
        if not holders:
            return True
        visits[0] += 1
        if visits[0] > limit:
            return False
        item = min(holders, key=lambda i: (len(holders[i]), i))
        candidates = sorted(holders[item])
        rng.shuffle(candidates)
        for index in candidates:
            chosen.append(index)
            removed = select(index)
            if search():
                return True
            deselect(index, removed)
            chosen.pop()
        return False

    return list(chosen) if search() else None


# ============================================================================
# Step order
# ============================================================================

def shares_qubit(tables, first, second):
    qubits = {q for k in first for q in tables.checks[k]}
    return any(q in qubits for k in second for q in tables.checks[k])


def order_groups(tables, groups, distance, rng, limit=200000, start=None):
    """Cyclic order in which sharing groups are at least `distance` steps apart."""
    count = len(groups)
    conflict = [[shares_qubit(tables, a, b) for b in groups] for a in groups]
    placed = list(start or [])
    used = set(placed)
    visits = [0]

    def allowed(candidate, position):
        for back in range(1, distance):
            if position - back >= 0 and conflict[candidate][placed[position - back]]:
                return False
            ahead = position + back - count
            if ahead >= 0 and conflict[candidate][placed[ahead]]:
                return False
        return True

    def search():
        position = len(placed)
        if position == count:
            return True
        visits[0] += 1
        if visits[0] > limit:
            return False
        candidates = [g for g in range(count) if g not in used and allowed(g, position)]
        rng.shuffle(candidates)
        for g in candidates:
            placed.append(g)
            used.add(g)
            if search():
                return True
            placed.pop()
            used.discard(g)
        return False

    return list(placed) if search() else None


# ============================================================================
# Schedule
# ============================================================================

class Schedule:
    """Steps of lane entries: (check, slot addresses) or None for an idle lane."""

    def __init__(self, lanes, store, steps):
        self.lanes = lanes
        self.store = store
        self.steps = steps

    @classmethod
    def from_groups(cls, tables, store, lanes, groups):
        steps = []
        for group in groups:
            entries = [(k, [store.address[q] for q in tables.checks[k]]) for k in sorted(group)]
            steps.append(entries + [None] * (lanes - len(entries)))
        return cls(lanes, store, steps)

    def schedule_word(self, t):
        word = 0
        for lane, item in enumerate(self.steps[t]):
            if item is None:
                continue
            for slot, address in enumerate(item[1]):
                word |= address << (LANE_BITS * lane + SLOT_BITS * slot)
        return word

    def lane_word(self, lane, t):
        item = self.steps[t][lane]
        return IDLE if item is None else item[0]

    def checks_of_step(self, t):
        return [item[0] for item in self.steps[t] if item is not None]


def shared_pairs(tables, schedule):
    """Cyclic step distance of every pair of checks that share a qubit."""
    position = {}
    for t in range(len(schedule.steps)):
        for k in schedule.checks_of_step(t):
            position[k] = t
    count = len(schedule.steps)
    pairs = []
    for q in range(product.QUBITS):
        checks = tables.qubit_checks[q]
        for i in range(len(checks)):
            for j in range(i + 1, len(checks)):
                a = position.get(checks[i])
                b = position.get(checks[j])
                if a is None or b is None:
                    continue
                gap = abs(a - b)
                pairs.append((min(gap, count - gap), checks[i], checks[j], q))
    return pairs


def validate(tables, schedule, spacing=SPACING):
    """Every fault of a schedule; an empty list means the schedule is usable."""
    errors = []
    store = schedule.store
    lanes = schedule.lanes
    if len(schedule.steps) != step_count(lanes):
        errors.append("%d steps, expected %d" % (len(schedule.steps), step_count(lanes)))
    seen = {}
    for t, step in enumerate(schedule.steps):
        if len(step) != lanes:
            errors.append("step %d has %d lanes" % (t, len(step)))
        banks = {}
        for lane, item in enumerate(step):
            if item is None:
                continue
            check, addresses = item
            if not 0 <= check < product.CHECKS:
                errors.append("step %d lane %d: check %d out of range" % (t, lane, check))
                continue
            if check in seen:
                errors.append("check %d in steps %d and %d" % (check, seen[check], t))
            seen[check] = t
            qubits = [store.qubit_at.get(a) for a in addresses]
            if None in qubits or sorted(qubits) != sorted(tables.checks[check]):
                errors.append("step %d lane %d: addresses do not hold check %d" % (t, lane, check))
            for slot, address in enumerate(addresses):
                bank = store.bank_of_address(address)
                if bank in banks:
                    errors.append("step %d: bank %d at lane %d slot %d and lane %d slot %d"
                                  % ((t, bank) + banks[bank] + (lane, slot)))
                else:
                    banks[bank] = (lane, slot)
    missing = [k for k in range(product.CHECKS) if k not in seen]
    if missing:
        errors.append("%d checks never scheduled (first %d)" % (len(missing), missing[0]))
    for gap, first, second, q in shared_pairs(tables, schedule):
        if gap < spacing:
            errors.append("checks %d and %d share %s at distance %d"
                          % (first, second, product.qubit_name(q), gap))
    return errors


def minimum_gap(tables, schedule):
    return min(gap for gap, _, _, _ in shared_pairs(tables, schedule))


# ============================================================================
# Builders
# ============================================================================

def build(tables, store, lanes, seed=SEED, attempts=20):
    """Zero-stall schedule, or None with the reason."""
    rng = random.Random(seed)
    groups = exact_groups(tables, store, lanes)
    if not groups:
        return None, "no set of %d checks covers the %d banks" % (lanes, store.banks)
    covered = {k for group in groups for k in group}
    if len(covered) < product.CHECKS:
        return None, "%d checks are in no bank-covering group" % (product.CHECKS - len(covered))
    for _ in range(attempts):
        chosen = exact_cover(list(range(product.CHECKS)), groups, rng)
        if chosen is None:
            continue
        parts = [groups[i] for i in chosen]
        order = order_groups(tables, parts, SPACING, rng)
        if order is None:
            continue
        schedule = Schedule.from_groups(tables, store, lanes, [parts[i] for i in order])
        if not validate(tables, schedule):
            return schedule, "%d groups, %d used" % (len(groups), len(parts))
    return None, "no partition of the checks could be ordered with spacing %d" % SPACING


def build_spacing_fault(tables, schedule, seed=SEED):
    """Same steps, reordered so that some sharing checks are exactly D steps apart."""
    rng = random.Random(seed)
    parts = [schedule.checks_of_step(t) for t in range(len(schedule.steps))]
    count = len(parts)
    for first in range(count):
        for second in range(count):
            if first == second or not shares_qubit(tables, parts[first], parts[second]):
                continue
            start = [first, None, None, second]
            for middle_one in range(count):
                if middle_one in (first, second):
                    continue
                if shares_qubit(tables, parts[middle_one], parts[first]):
                    continue
                for middle_two in range(count):
                    if middle_two in (first, second, middle_one):
                        continue
                    if shares_qubit(tables, parts[middle_two], parts[middle_one]):
                        continue
                    if shares_qubit(tables, parts[middle_two], parts[second]):
                        continue
                    start = [first, middle_one, middle_two, second]
                    order = order_groups(tables, parts, PIPELINE_DISTANCE, rng, start=start)
                    if order is None:
                        continue
                    faulty = Schedule.from_groups(tables, schedule.store, schedule.lanes,
                                                  [parts[i] for i in order])
                    if minimum_gap(tables, faulty) == PIPELINE_DISTANCE:
                        return faulty
    return None


def build_bank_fault(tables, schedule):
    """Two checks swapped between steps so that each of the two steps hits one bank twice.

    A single faulty step is impossible: every bank is read once in every step, so
    a bank read twice in one step is missing from another step that reads some
    other bank twice.
    """
    store = schedule.store
    banks = check_banks(tables, store)
    steps = [schedule.checks_of_step(t) for t in range(len(schedule.steps))]
    best = None
    for a in range(len(steps)):
        for b in range(a + 1, len(steps)):
            for i, first in enumerate(steps[a]):
                for j, second in enumerate(steps[b]):
                    extra = len(banks[first] ^ banks[second]) // 2
                    if extra == 0:
                        continue
                    new_a = steps[a][:i] + [second] + steps[a][i + 1:]
                    new_b = steps[b][:j] + [first] + steps[b][j + 1:]
                    if any(shares_qubit(tables, [x], [y]) for group in (new_a, new_b)
                           for x in group for y in group if x < y):
                        continue
                    if best is None or extra < best[0]:
                        best = (extra, a, b, new_a, new_b)
    if best is None:
        return None
    _, a, b, new_a, new_b = best
    groups = list(steps)
    groups[a] = new_a
    groups[b] = new_b
    faulty = Schedule.from_groups(tables, store, schedule.lanes, [])
    faulty.steps = []
    for t, group in enumerate(groups):
        entries = [(k, [store.address[q] for q in tables.checks[k]]) for k in group]
        faulty.steps.append(entries + [None] * (schedule.lanes - len(entries)))
    return faulty


def shipped(tables, lanes=4):
    store = diagonal_store() if lanes == 4 else proposed_store(lanes)
    schedule, reason = build(tables, store, lanes)
    if schedule is None:
        raise RuntimeError("no schedule at L = %d: %s" % (lanes, reason))
    return schedule


def proposed_store(lanes):
    return modulo_store(lanes)


# ============================================================================
# Self-test and report
# ============================================================================

def selftest():
    matrix = product.check_matrix()
    tables = product.Tables(matrix, "x")
    schedule = shipped(tables)
    failures = []
    if validate(tables, schedule):
        failures.append("shipped schedule rejected")
    spacing_fault = build_spacing_fault(tables, schedule)
    if spacing_fault is None:
        failures.append("no spacing-D schedule found")
    else:
        errors = validate(tables, spacing_fault)
        print("spacing-D schedule: %d faults, first: %s" % (len(errors), errors[0] if errors else "none"))
        if not errors:
            failures.append("spacing-D schedule accepted")
        if validate(tables, spacing_fault, spacing=PIPELINE_DISTANCE):
            failures.append("spacing-D schedule has other faults")
    bank_fault = build_bank_fault(tables, schedule)
    if bank_fault is None:
        failures.append("no bank-conflict schedule found")
    else:
        errors = [e for e in validate(tables, bank_fault) if "bank" in e]
        print("bank-conflict schedule: %d bank faults, first: %s" % (len(errors), errors[0] if errors else "none"))
        if not errors:
            failures.append("bank-conflict schedule accepted")
    for failure in failures:
        print("FAIL " + failure)
    print("selftest %s" % ("failed" if failures else "passed"))
    return 1 if failures else 0


def report():
    matrix = product.check_matrix()
    failed = False
    for lanes in (3, 4, 5, 6):
        for pauli in ("x", "z"):
            tables = product.Tables(matrix, pauli)
            stores = [diagonal_store()] if lanes == 4 else [modulo_store(lanes), proposed_store(lanes)]
            for store in dict((s.name, s) for s in stores).values():
                loads = bank_loads(tables, store) if False else bank_loads(store, tables)
                schedule, reason = build(tables, store, lanes)
                if schedule is None:
                    status = "FAILED: " + reason
                    failed = failed or store.name != "q mod %d" % (7 * lanes)
                else:
                    status = "valid, minimum sharing distance %d, %s" % (minimum_gap(tables, schedule), reason)
                print("L=%d type %s banks %-12s %2d x %2d, loads %d..%d: %s"
                      % (lanes, pauli.upper(), store.name, store.banks, store.entries,
                         min(loads), max(loads), status))
    return 1 if failed else 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()
    sys.exit(selftest() if arguments.selftest else report())
