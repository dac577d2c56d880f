#!/usr/bin/env python3
"""Vector consistency check"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lsu_model as m  # noqa: E402
import make_vectors  # noqa: E402

VECTORS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb", "vectors")


def check_model():
    """Spot values that the specification states outright."""
    failures = []
    if m.REGISTER["TOP_ID"][2] != 0x42524C01:
        failures.append("TOP_ID reset value")
    if m.bist_result() != 0x1 or m.bist_result([23]) != 0x80000003:
        failures.append("TOP_BIST_RESULT encoding")
    if m.store_fields(m.store_address_word(0x123, 0), 7) != (0x123, 0xFF, 7):
        failures.append("zero byte mask is not all bytes")
    if m.request_tag(1, m.CHAIN, 100) != m.tag(0, 0, 100) or m.request_tag(6, m.FIFO, 70) != m.tag(1, 2, 6):
        failures.append("tag assignment")
    if m.request_tag(7, m.FOLLOW_VALUE, 0) is not None:
        failures.append("follower value issues no request")
    return failures


def main():
    print("checking the reference model")
    failures = check_model()
    print("regenerating the vectors")
    for name, text in make_vectors.generate().items():
        path = os.path.join(VECTORS, name)
        if not os.path.exists(path):
            failures.append(f"{name} is missing")
            continue
        with open(path) as handle:
            if handle.read() != text:
                failures.append(f"{name} differs from the model")
                continue
        print(f"  {name} matches")
    for failure in failures:
        print(f"FAIL {failure}")
    print("PASS" if not failures else "FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
