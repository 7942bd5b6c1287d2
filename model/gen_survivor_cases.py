#!/usr/bin/env python3
"""Writes the bench cases for mutant survivors in tests/survivors/NAME/ from the reference model."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import gen_cases  # noqa: E402

SURVIVORS_DIR = Path(__file__).resolve().parent.parent / "tests" / "survivors"

CASES = []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="compare the committed cases with a fresh run")
    parser.add_argument("--cases", type=Path, default=SURVIVORS_DIR, help="case folder (default tests/survivors)")
    args = parser.parse_args()
    gen_cases.CASES = CASES
    if args.check:
        return gen_cases.check(args.cases)
    gen_cases.generate(args.cases)
    return 0


if __name__ == "__main__":
    sys.exit(main())
