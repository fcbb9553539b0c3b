#!/usr/bin/env python3
"""Copy of a testbench case with one expected output word changed.

The stimulus and pixels are copied as they are. In the expected output,
bit 0 of the tenth word of the first frame that must come whole is
inverted, so the bench must count one error on that word and fail.

usage: bench_word_changed.py CASES_DIR NAME OUT_DIR
"""
import os
import shutil
import sys

WORD = 9


def main():
    cases, name, out = sys.argv[1], sys.argv[2], sys.argv[3]
    target = os.path.join(out, "tests", "cases")
    os.makedirs(target, exist_ok=True)
    for suffix in ("stim", "pix"):
        shutil.copy(os.path.join(cases, f"{name}.{suffix}"), target)

    lines = open(os.path.join(cases, f"{name}.exp")).read().splitlines()
    changed = None
    words = None
    for number, line in enumerate(lines):
        if line.startswith("//"):
            continue
        value = int(line, 16)
        kind = value >> 68
        if kind == 1 and words is None and (value >> 16) & 0xF == 0:
            words = 0
        elif kind == 0 and words is not None:
            if words == WORD:
                lines[number] = f"{value ^ 1:018X}"
                changed = number
                break
            words += 1
        elif words is not None:
            break
    if changed is None:
        sys.exit(f"no whole frame with {WORD + 1} words in {name}.exp")

    lines[0] = f"// {name}.exp with line {changed + 1} changed by tests/cases/bench_word_changed.py"
    with open(os.path.join(target, f"{name}.exp"), "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"{name}.exp line {changed + 1}: data bit 0 inverted, {lines[changed]}")


if __name__ == "__main__":
    main()
