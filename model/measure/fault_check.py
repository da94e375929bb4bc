#!/usr/bin/env python3
"""Every measurement must miss a bar under its planted fault that it meets on the clean model."""

import argparse
import re
import subprocess
import sys

PAIRS = (
    ("spurs", "kaiser"),
    ("spurs", "truncated-coefficients"),
    ("phase_continuity", "early-step"),
    ("phase_continuity", "centre-767"),
    ("crossing_transient", "one-frame-switch"),
    ("placement", "truncated-frequency"),
    ("correction", "no-interpolation"),
    ("correction", "coarse-delta"),
    ("correction", "gamma-wrap"),
    ("grid_phase", "no-interpolation"),
    ("headroom", "exponent-low"),
    ("settling", "early-step"),
)
ROW = re.compile(r"^  (ok  |MISS) (.+?): ")


def figures(measurement, fault=None):
    command = [sys.executable, "-m", f"model.measure.{measurement}", "--quick"]
    if fault:
        command += ["--fault", fault]
    run = subprocess.run(command, capture_output=True, text=True)
    rows = {match.group(2): match.group(1) == "ok  "
            for match in map(ROW.match, run.stdout.splitlines()) if match}
    if not rows or run.returncode not in (0, 1):
        raise RuntimeError(f"{' '.join(command)} did not run (status {run.returncode}):\n{run.stderr}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pair", action="append", metavar="MEASUREMENT:FAULT",
                        help="check this pair instead of the standing list")
    chosen = parser.parse_args().pair
    pairs = [tuple(pair.split(":", 1)) for pair in chosen] if chosen else PAIRS
    clean = {}
    caught = 0
    for measurement, fault in pairs:
        if measurement not in clean:
            clean[measurement] = figures(measurement)
        faulty = figures(measurement, fault)
        newly_missed = [name for name, met in clean[measurement].items() if met and not faulty.get(name, False)]
        if newly_missed:
            caught += 1
            print(f"caught   {measurement} --fault {fault}: {len(newly_missed)} figures, first '{newly_missed[0]}'")
        else:
            print(f"MISSED   {measurement} --fault {fault}: no figure that passes clean misses under the fault")
    if not pairs or caught < len(pairs):
        print(f"FAIL fault check: {caught} of {len(pairs)} faults caught")
        sys.exit(1)
    print(f"PASS fault check: {caught} of {len(pairs)} faults caught")


if __name__ == "__main__":
    main()
