#!/usr/bin/env python3
"""Runs the test-mode benches of both levels on copies of the RTL with a fault each, and
passes only if every copy makes its bench fail.

usage: march_bench_bad.py WORK
"""
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

RUN_NEXT = "array_test_run <= test_mode && array_test_run;"
RUN_INVERTED = "array_test_run <= !(test_mode && array_test_run);"

# level, case, file, text, replacement
CASES = [
    ("part", "run_inverted", "trk_part.sv", RUN_NEXT, RUN_INVERTED),
    ("top", "run_inverted", "trk_top.sv", RUN_NEXT, RUN_INVERTED),
    ("top", "part_run_inverted", "trk_part.sv", RUN_NEXT, RUN_INVERTED),
    # result buffer entry 9, bit 40 stuck at 1
    ("part", "buffer_stuck", "trk_part_ctrl.sv",
     "    .data         (buffer)\n  );\n",
     "    .data         (buffer_stored)\n  );\n\n"
     "  logic [14:0][64:0] buffer_stored;\n\n"
     "  always_comb begin\n    buffer = buffer_stored;\n    buffer[9][40] = 1'b1;\n  end\n"),
    # measurement buffer record 1, beat 3, bit 0 stuck at 1
    ("top", "store_stuck", "trk_meas_out.sv",
     "      .data         (store[slot])\n    );\n  end\n",
     "      .data         (store_stored[slot])\n    );\n  end\n\n"
     "  logic [BEATS-1:0][63:0] store_stored [RECORDS];\n\n"
     "  always_comb begin\n    store = store_stored;\n    store[1][3][0] = 1'b1;\n  end\n"),
]


def bench(level, rtl, work):
    done = subprocess.run(["bash", "scripts/march_bench.sh", level, str(rtl)], cwd=ROOT, capture_output=True, text=True,
                          env={**os.environ, "MARCH_BENCH_WORK": str(work)})
    return done.returncode == 0, done.stdout.strip().splitlines()


def main():
    work = Path(sys.argv[1]).resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    wrong = 0
    for level in ("part", "top"):
        passed, lines = bench(level, "rtl", work / "clean")
        if not passed:
            print(f"march case: the {level} bench fails on the unchanged RTL")
            print("\n".join(lines))
            wrong += 1
    for level, case, name, text, replacement in CASES:
        copy = work / case / level / "rtl"
        shutil.copytree(ROOT / "rtl", copy)
        source = (copy / name).read_text()
        if source.count(text) != 1:
            print(f"march case {level} {case}: {name} does not hold the text to change once")
            wrong += 1
            continue
        (copy / name).write_text(source.replace(text, replacement))
        passed, lines = bench(level, copy, work / case)
        if passed:
            print(f"march case {level} {case}: FAIL, the bench passed")
            wrong += 1
        else:
            print(f"march case {level} {case}: the bench failed as it must ({lines[0] if lines else 'no output'})")
    sys.exit(1 if wrong else 0)


if __name__ == "__main__":
    main()
