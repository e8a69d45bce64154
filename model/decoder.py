# ============================================================================
# decoder.py           bit-exact model of layered BP and SSF
# ============================================================================
"""Bit-exact reference model of one decoding round.

BP is layered normalized min-sum over the schedule, strictly sequential in
(step, lane) order, followed by the final parity pass. SSF runs when the
residual syndrome is not zero. The model counts BP iterations, flips,
candidate evaluations (the seed of 192 plus every re-score burst) and the
stop reason, and packs the correction packet as the block sends it.

A schedule that addresses one bank twice in a step is a configuration error,
and the block refuses every round decoded with it. The model answers such a
round with the tag and status bit 6, and with every other status field and
every correction bit zero.
"""

import numpy

import code as product

# ============================================================================
# Constants
# ============================================================================

MAX_ITERATIONS = 10
MAX_FLIPS = 24
POSTERIOR_LIMIT = 63
MESSAGE_LIMIT = 31

STOP_BP_ZERO = 0
STOP_SSF_ZERO = 1
STOP_NO_KEY = 2
STOP_FLIP_LIMIT = 3
STOP_NAMES = ("BP_ZERO", "SSF_ZERO", "NO_KEY", "FLIP_LIMIT")


def subsets():
    order = [(1 << i,) for i in range(7)]
    order += [(1 << i | 1 << k,) for i in range(7) for k in range(i + 1, 7)]
    order += [(1 << i | 1 << k | 1 << m,) for i in range(7) for k in range(i + 1, 7) for m in range(k + 1, 7)]
    return [mask for (mask,) in order]


SUBSETS = subsets()
SUBSET_SIZE = [bin(mask).count("1") for mask in SUBSETS]
SUBSET_WEIGHT = numpy.array([6 // size for size in SUBSET_SIZE], dtype=numpy.int64)


def sat7(value):
    return max(-POSTERIOR_LIMIT, min(POSTERIOR_LIMIT, value))


def negative(value):
    return 1 if value < 0 else 0


# ============================================================================
# Round result
# ============================================================================

class Result:
    def __init__(self):
        self.iterations = 0
        self.flips = 0
        self.stop = STOP_BP_ZERO
        self.residual_weight = 0
        self.evaluations = 0
        self.converged = False
        self.conflict = False
        self.correction = [0] * product.QUBITS
        self.hard = [0] * product.QUBITS
        self.bp_residual = [0] * product.CHECKS
        self.bursts = []
        self.ties_across = []
        self.ties_within = []
        self.winners = []
        self.saturation = {"posterior": 0, "difference": 0, "message": 0}

    def status_word(self, tag):
        word = 8 << 60
        word |= (tag & 0xFF) << 48
        word |= self.iterations << 32
        word |= self.flips << 24
        word |= self.residual_weight << 16
        word |= int(self.conflict) << 6
        word |= int(self.residual_weight != 0) << 5
        word |= int(self.converged) << 4
        word |= self.stop
        return word

    def correction_words(self):
        words = []
        for w in range(7):
            word = 0
            for i in range(64):
                q = 64 * w + i
                if q < product.QUBITS and self.correction[q]:
                    word |= 1 << i
            words.append(word)
        return words

    def packet(self, tag):
        return [self.status_word(tag)] + self.correction_words()


# ============================================================================
# Decoder
# ============================================================================

class Decoder:
    """One table set and schedule; `across` and `within` select the tie rules."""

    def __init__(self, tables, schedule, across="lowest", within="lowest"):
        self.tables = tables
        self.schedule = schedule
        self.across = across
        self.within = within
        store = schedule.store
        self.layers = []
        self.conflict = False
        for step in schedule.steps:
            banks = [store.bank_of_address(a) for item in step if item is not None for a in item[1]]
            if len(set(banks)) != len(banks):
                self.conflict = True
            for item in step:
                if item is not None:
                    self.layers.append((item[0], [store.qubit_at[a] for a in item[1]]))

        # subset parity of every generator slot, as a 63 x 16 matrix per generator
        self.parity = numpy.zeros((product.GENERATORS, len(SUBSETS), product.LIST_SLOTS), dtype=numpy.int64)
        for g in range(product.GENERATORS):
            for j, mask in enumerate(tables.masks[g]):
                for s, subset in enumerate(SUBSETS):
                    self.parity[g, s, j] = bin(mask & subset).count("1") & 1
        self.check_list = numpy.array(tables.check_list, dtype=numpy.int64)
        self.valid_slot = self.check_list < product.CHECKS
        self.safe_list = numpy.where(self.valid_slot, self.check_list, 0)

    # ------------------------------------------------------------------------
    # BP
    # ------------------------------------------------------------------------

    def update(self, posterior, messages, check, qubits, syndrome_bit, norm, result):
        old = messages[check]
        differences = []
        for q, message in zip(qubits, old):
            raw = posterior[q] - message
            if raw != sat7(raw):
                result.saturation["difference"] += 1
            differences.append(sat7(raw))
        magnitudes = [abs(x) for x in differences]
        min1 = min(magnitudes)
        index1 = magnitudes.index(min1)
        min2 = min(m for j, m in enumerate(magnitudes) if j != index1)
        sign = syndrome_bit
        for x in differences:
            sign ^= negative(x)
        changed = False
        parity = 0
        new = []
        for j, (q, x) in enumerate(zip(qubits, differences)):
            magnitude = min2 if j == index1 else min1
            scaled = (magnitude * norm) >> 4
            if scaled > MESSAGE_LIMIT:
                result.saturation["message"] += 1
            value = min(MESSAGE_LIMIT, scaled)
            message = -value if sign ^ negative(x) else value
            raw = x + message
            if raw != sat7(raw):
                result.saturation["posterior"] += 1
            updated = sat7(raw)
            if negative(updated) != negative(posterior[q]):
                changed = True
            posterior[q] = updated
            parity ^= negative(updated)
            new.append(message)
        messages[check] = new
        return changed, parity == syndrome_bit

    def belief_propagation(self, syndrome, prior, norm, result):
        posterior = [prior] * product.QUBITS
        messages = {check: [0] * len(qubits) for check, qubits in self.layers}
        for iteration in range(1, MAX_ITERATIONS + 1):
            quiet = True
            for check, qubits in self.layers:
                changed, parity_ok = self.update(posterior, messages, check, qubits, syndrome[check], norm, result)
                if changed or not parity_ok:
                    quiet = False
            result.iterations = iteration
            if quiet:
                break
        hard = [negative(p) for p in posterior]
        residual = [syndrome[k] ^ (sum(hard[q] for q in self.tables.checks[k]) & 1)
                    for k in range(product.CHECKS)]
        return hard, residual

    # ------------------------------------------------------------------------
    # SSF
    # ------------------------------------------------------------------------

    def evaluate(self, generators, sigma):
        """Best key and subset of each generator for the syndrome sigma."""
        signs = numpy.where(self.valid_slot[generators], 2 * sigma[self.safe_list[generators]] - 1, 0)
        gains = numpy.einsum("gsj,gj->gs", self.parity[generators], signs)
        keys = gains * SUBSET_WEIGHT
        if self.within == "lowest":
            best = numpy.argmax(keys, axis=1)
        else:
            best = keys.shape[1] - 1 - numpy.argmax(keys[:, ::-1], axis=1)
        top = keys[numpy.arange(len(generators)), best]
        ties = (keys == top[:, None]).sum(axis=1)
        return top, best, ties

    def small_set_flip(self, hard, residual, result):
        tables = self.tables
        correction = list(hard)
        sigma = numpy.array(residual, dtype=numpy.int64)
        everyone = numpy.arange(product.GENERATORS)
        keys, best, ties = self.evaluate(everyone, sigma)
        keys = keys.copy()
        best = best.copy()
        ties = ties.copy()
        result.evaluations = product.GENERATORS
        stop = None
        for flip in range(1, MAX_FLIPS + 1):
            top = keys.max()
            if self.across == "lowest":
                winner = int(numpy.argmax(keys))
            else:
                winner = int(len(keys) - 1 - numpy.argmax(keys[::-1]))
            if top <= 0:
                stop = STOP_NO_KEY
                break
            result.ties_across.append(int((keys == top).sum()))
            result.ties_within.append(int(ties[winner]))
            subset = SUBSETS[best[winner]]
            result.winners.append((winner, int(best[winner]), int(top)))
            for i, q in enumerate(tables.generators[winner]):
                if subset >> i & 1 and q < product.QUBITS:
                    correction[q] ^= 1
            changed = []
            for check, mask in zip(tables.check_list[winner], tables.masks[winner]):
                if check < product.CHECKS and bin(mask & subset).count("1") & 1:
                    sigma[check] ^= 1
                    changed.append(check)
            result.flips = flip
            if not sigma.any():
                stop = STOP_SSF_ZERO
                break
            if flip == MAX_FLIPS:
                stop = STOP_FLIP_LIMIT
                break
            burst = sorted({g for check in changed for g in tables.check_generators[check] if g < product.GENERATORS})
            result.bursts.append(len(burst))
            result.evaluations += len(burst)
            index = numpy.array(burst)
            keys[index], best[index], ties[index] = self.evaluate(index, sigma)
        result.stop = stop
        result.residual_weight = int(sigma.sum())
        return correction

    # ------------------------------------------------------------------------
    # Round
    # ------------------------------------------------------------------------

    def decode(self, syndrome, prior, norm):
        result = Result()
        result.conflict = self.conflict
        if self.conflict:
            return result
        hard, residual = self.belief_propagation(syndrome, prior, norm, result)
        result.hard = hard
        result.bp_residual = residual
        result.converged = not any(residual)
        if result.converged:
            result.correction = list(hard)
            result.stop = STOP_BP_ZERO
            return result
        result.correction = self.small_set_flip(hard, residual, result)
        return result
