#!/usr/bin/env python3
"""Compare two abstracts line by line, leaving out their ANTENNA lines and the generator line."""

import argparse
import difflib
import sys


def body(path, move_pin):
    lines = open(path).read().splitlines()[1:]
    kept = [line for line in lines if not line.strip().startswith("ANTENNA")]
    if move_pin:
        # Shift the first pin rectangle by one manufacturing grid step, to show that the check fails
        for index, line in enumerate(kept):
            words = line.split()
            if words[:1] == ["RECT"] and len(words) >= 6:
                words[1] = f"{float(words[1]) + 0.005:.3f}"
                kept[index] = line[: len(line) - len(line.lstrip())] + " ".join(words)
                break
    return kept, len(lines) - len(kept)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--move-pin", action="store_true", help="move one pin rectangle in the candidate")
    args = parser.parse_args()
    try:
        reference, reference_antenna = body(args.reference, False)
        candidate, candidate_antenna = body(args.candidate, args.move_pin)
    except OSError as error:
        print(f"abstract: FAIL {error}")
        return 1
    if not reference or not any(line.startswith("MACRO") for line in reference):
        print(f"abstract: FAIL no MACRO in {args.reference}")
        return 1
    print(f"abstract: {len(reference)} and {len(candidate)} lines compared, "
          f"{reference_antenna} and {candidate_antenna} ANTENNA lines left out")
    difference = list(difflib.unified_diff(reference, candidate, "reference", "candidate", lineterm="", n=0))
    if difference:
        print("\n".join(difference[:20]))
        print(f"abstract: FAIL the geometry differs in {sum(1 for line in difference if line.startswith('+') and not line.startswith('+++'))} lines")
        return 1
    print("abstract: PASS outline, pins, layers, shapes and obstructions equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
