#!/usr/bin/env python3
# =============================================================================
# sweep_r4.py : fine-code correction error against exact arithmetic
# =============================================================================

import argparse
import importlib.util
import os
import sys
from fractions import Fraction

GAINS = [0, 1, 8192, 12345, 13107, 16383, 16384, 16385, 20000, 24576, 32768, 49151, 65535]
OFFSETS = [-32768, -7168, -1664, -17, -8, -4, -1, 0, 1, 4, 8, 15, 102, 478, 32767]


def load_model(path):
    spec = importlib.util.spec_from_file_location("cdp_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                        "cdp_model.py"))
    arguments = parser.parse_args()
    m = load_model(arguments.model)

    cases = 0
    failures = 0
    worst = Fraction(0)
    for mode in (m.FAST, m.STANDARD):
        step = m.step_size(mode)
        fine_codes = 128 if mode == m.STANDARD else 64
        coarse_codes = 64 if mode == m.STANDARD else 32
        for fine in range(fine_codes):
            for gain in GAINS:
                for offset in OFFSETS:
                    exact = Fraction(fine * gain, 16384) + Fraction(offset, 16)
                    term = m.correct_fine(fine, gain, offset)
                    error = abs(term - exact)
                    worst = max(worst, error)
                    cases += 1

                    # the whole code, at the lowest and highest coarse code
                    for coarse in (0, coarse_codes - 1):
                        word = m.make_code(coarse, fine, mode)
                        code = m.corrected_code(word, mode, gain, offset)
                        whole = coarse * step - Fraction(step, 2) + exact
                        if abs(code - whole) > Fraction(1, 2):
                            failures += 1
                    if error > Fraction(1, 2):
                        failures += 1
                        if failures <= 10:
                            print("FAIL mode %d fine %d gain %d offset %d: %d against %s" % (
                                mode, fine, gain, offset, term, exact))

    # the design review's case: fine 3, gain 1.5, offset +0.25 gives 5
    if m.correct_fine(3, 24576, 4) != 5:
        failures += 1
        print("FAIL fine 3 gain 1.5 offset 0.25: %d, expected 5" % m.correct_fine(3, 24576, 4))

    print("%d cases, largest error %s LSB, %d failures" % (cases, worst, failures))
    if failures:
        print("SWEEP FAIL")
        return 1
    print("SWEEP PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
