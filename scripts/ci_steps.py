#!/usr/bin/env python3
"""Run groups of make targets side by side, each group in order, and print the plain tally."""
import subprocess
import sys

# Each argument is a group: targets joined by '+' run in order, groups run at the same time.
groups = [argument.split("+") for argument in sys.argv[1:]]
script = "set -u; status=0; for target in \"$@\"; do make --no-print-directory \"$target\" || { status=1; break; }; done; exit $status"
processes = [subprocess.Popen(["bash", "-c", script, "ci-group", *group]) for group in groups]

passed = 0
failed = []
for group, process in zip(groups, processes):
    if process.wait() == 0:
        passed += len(group)
    else:
        failed.append("+".join(group))

for group in failed:
    print(f"failed: {group}")
print(f"{passed} passed, {len(failed)} failed")
sys.exit(1 if failed else 0)
