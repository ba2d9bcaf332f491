#!/usr/bin/env python3
"""Run make targets in order, keep going after a failure, and print the plain tally."""
import subprocess
import sys

passed = 0
failed = []
for target in sys.argv[1:]:
    result = subprocess.run(["make", "--no-print-directory", target])
    if result.returncode == 0:
        passed += 1
    else:
        failed.append(target)

for target in failed:
    print(f"failed: {target}")
print(f"{passed} passed, {len(failed)} failed")
sys.exit(1 if failed else 0)
