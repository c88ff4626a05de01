#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_model.py : model API and checker self-test
# ----------------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import dftp_model as model  # noqa: E402


def run_checker(*switches):
    command = [sys.executable, str(HERE / "run_checks.py"), "--sizes", "12", "48", "96", "300", "960", *switches]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout


def main():
    failures = []

    # public API
    if len(model.SIZES) != 30 or model.SIZES[0] != 12 or model.SIZES[-1] != 960:
        failures.append("SIZES is not the 30 sizes from 12 to 960")
    if model.stage_radices(960) != [5, 3, 4, 4, 4]:
        failures.append("stage order of 960 changed")
    table_a, table_b = model.twiddle_region(960)
    if len(table_a) != 121 or len(table_b) != 121:
        failures.append("960-point region is not 121 words")
    if model.subcarrier(4000, 4, 100, 1, 10) != (4000 + 100 + 40) % 4096:
        failures.append("subcarrier arithmetic")
    outputs, exponent = model.lane_transform([(1000, 0)] + [(0, 0)] * 11, 12)
    if len(set(outputs)) != 1 or outputs[0][1] != 0:
        failures.append(f"impulse does not give a flat spectrum: {outputs}, {exponent}")

    # checker passes on the engine's generators
    status, text = run_checker()
    if status != 0 or "PASSED" not in text:
        failures.append("checker fails on the engine's generators")

    # checker must reject a plain interleaved bank map and an unfolded twiddle generator
    for switch, symptom in (("--break-banks", "in one bank"), ("--break-twiddles", "outside the region")):
        status, text = run_checker(switch)
        caught = status != 0 and symptom in text
        print(f"{switch}: exit status {status}, {'caught' if caught else 'NOT caught'}")
        for line in [line for line in text.splitlines() if line.startswith("FAIL")][:2]:
            print("   ", line)
        if not caught:
            failures.append(f"checker passes with {switch}")

    for failure in failures:
        print("FAIL", failure)
    print("PASSED" if not failures else "FAILED")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
