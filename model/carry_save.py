# =============================================================================
# carry_save.py : single-bit faults of the lane product tree
# =============================================================================

import numpy as np

import cdp_model as m

WIDTH = 27
MASK = (1 << WIDTH) - 1
ROUND_HALF = 8192
KINDS = 3

# Compressors of chan_correct.sv in order: name, then the three rows they add.
# Row r7 is the offset and r8 the rounding bias.
COMPRESSORS = [
    ("a", "r0", "r1", "r2"),
    ("b", "r3", "r4", "r5"),
    ("c", "r6", "r7", "r8"),
    ("d", "sa", "ca", "sb"),
    ("e", "cb", "sc", "cc"),
    ("f", "sd", "cd", "se"),
    ("g", "sf", "cf", "ce"),
]

# Per compressor: x = a ^ b, s = x ^ c, ab, ac, o = ab | ac, bc, p = o | bc,
# and the carry c = p << 1, as Yosys builds them
PARTS = ["x", "s", "ab", "ac", "o", "bc", "p", "c"]
NODES = ["r%d" % i for i in range(9)] + [part + name for name, *_ in COMPRESSORS for part in PARTS]
THIRD = {name: third for name, _, _, third in COMPRESSORS}
FAULTS = len(NODES) * KINDS * WIDTH

BITS = np.int64(1) << np.arange(WIDTH, dtype=np.int64)


def node_values(gain, offset, fines):
    values = {}
    for i in range(7):
        values["r%d" % i] = np.where((fines >> i) & 1, (gain << i) & MASK, 0)
    values["r7"] = np.full_like(fines, (offset * 1024) & MASK)
    values["r8"] = np.full_like(fines, ROUND_HALF)
    for name, a, b, c in COMPRESSORS:
        first, second, third = values[a], values[b], values[c]
        values["x" + name] = first ^ second
        values["s" + name] = values["x" + name] ^ third
        values["ab" + name] = first & second
        values["ac" + name] = first & third
        values["o" + name] = values["ab" + name] | values["ac" + name]
        values["bc" + name] = second & third
        values["p" + name] = values["o" + name] | values["bc" + name]
        values["c" + name] = (values["p" + name] << 1) & MASK
    return values


def signed13(value):
    return np.where(value >= 4096, value - 8192, value)


def code_changes(gain, offset, fine_count):
    """Change of the rounded fine term under every fault, faults x fine codes.

    The compressors after a fault add exactly, so a fault changes the total
    by the change it makes to its own compressor's sum and carry."""
    fines = np.arange(fine_count, dtype=np.int64)
    values = node_values(gain, offset, fines)
    total = (values["sg"] + values["cg"]) & MASK
    good = signed13(total >> 14)
    changes = []
    for node in NODES:
        value = values[node][None, :]
        faulty = np.concatenate([value & ~BITS[:, None], value | BITS[:, None], value ^ BITS[:, None]])
        if node[0] == "r":
            change = faulty - value
        else:
            part = node[:-1]
            name = node[-1]
            third = values[THIRD[name]][None, :]
            old_sum = values["s" + name][None, :]
            old_carry = values["c" + name][None, :]
            new_sum = old_sum
            new_carry = old_carry
            if part == "x":
                new_sum = faulty ^ third
            elif part == "s":
                new_sum = faulty
            elif part == "c":
                new_carry = faulty
            else:
                wired = {key: values[key + name][None, :] for key in ("ab", "ac", "bc", "o", "p")}
                wired[part] = faulty
                if part in ("ab", "ac"):
                    wired["o"] = wired["ab"] | wired["ac"]
                if part != "p":
                    wired["p"] = wired["o"] | wired["bc"]
                new_carry = (wired["p"] << 1) & MASK
            change = (new_sum - old_sum) + (new_carry - old_carry)
        changes.append(signed13(((total[None, :] + change) & MASK) >> 14) - good[None, :])
    return np.concatenate(changes)


class LaneTree:
    """Faults of one lane's tree that the codes picked so far have shown."""

    cache = {}

    def __init__(self):
        self.shown = np.zeros(FAULTS, dtype=bool)

    @classmethod
    def changes(cls, gain, offset, fine_count):
        key = (gain, offset, fine_count)
        if key not in cls.cache:
            cls.cache[key] = code_changes(gain, offset, fine_count)
        return cls.cache[key]

    def pick(self, gain, offset, fine_count):
        """Reset and signal fine codes that show the most faults not shown yet.

        A fault shows when it moves the two corrected codes by different
        amounts, because CDS cancels an equal move."""
        changes = self.changes(gain, offset, fine_count)
        open_faults = ~self.shown[:, None]
        signal = int(((changes != 0) & open_faults).sum(axis=0).argmax())
        reset = int(((changes != changes[:, signal:signal + 1]) & open_faults).sum(axis=0).argmax())
        self.shown |= changes[:, reset] != changes[:, signal]
        return reset, signal


def covering_spans(mode, fine_count=128):
    """Occupied bin ranges (first bin, bin count), picked greedily so that the
    coefficients derived from them let the most faults show."""
    reach = {}
    for count in range(1, m.HIST_BINS - 1):
        for first in range(1, m.HIST_BINS - count):
            bins = [0] * m.HIST_BINS
            bins[first:first + count] = [1] * count
            gain, offset = m.derive_column(bins, 1, mode)
            changes = LaneTree.changes(gain, offset, fine_count)
            reach[(first, count)] = (changes != changes[:, :1]).any(axis=1)

    shown = np.zeros(FAULTS, dtype=bool)
    spans = []
    while True:
        best = max(reach, key=lambda span: (reach[span] & ~shown).sum())
        if not (reach[best] & ~shown).any():
            return spans
        shown |= reach[best]
        spans.append(best)
