#!/usr/bin/env python3
import collections
import glob
import os
import re
import sys

COUNTS = ["top_diff", "psum_diff", "accel_diff", "access_diff", "write_diff", "read_word_diff"]

totals = collections.defaultdict(collections.Counter)
runs = collections.Counter()
passes = collections.Counter()
first = {}
problems = 0
for path in sorted(glob.glob(os.path.join(sys.argv[1], "*.log"))):
    mutant, start, test = os.path.basename(path)[:-4].split(".")
    key = (mutant, start)
    text = open(path).read()
    runs[key] += 1
    line = re.search(r"^MITER .*", text, re.M)
    if line is None:
        print(f"{path}: no MITER line")
        problems += 1
        continue
    if re.search(r"^BENCH PASS$", text, re.M) and "BENCH FAIL" not in text:
        passes[key] += 1
    for name, value in re.findall(r"(\w+)=(-?\d+)", line.group(0)):
        if name == "first_top_diff":
            if int(value) >= 0 and key not in first:
                first[key] = f"{test} edge {value}"
        elif name in COUNTS:
            totals[key][name] += int(value)

print("mutant start runs bench_pass " + " ".join(COUNTS) + " first_top_diff")
for key in sorted(totals, key=lambda key: (key[0] != "none", key)):
    print(f"{key[0]} {key[1]} {runs[key]} {passes[key]} " + " ".join(str(totals[key][name]) for name in COUNTS)
          + f" {first.get(key, '-')}")

# The unmutated copy must match in every count, and the survivors must stay invisible at the top
# when the seeds come at the seed generator's own time.
bad = [key for key in totals if key[0] == "none" and any(totals[key][name] for name in COUNTS)]
bad += [key for key in totals if not key[1].startswith("early") and totals[key]["top_diff"]]
bad += [key for key in runs if passes[key] != runs[key]]
if problems or bad:
    print("MITER FAIL " + " ".join(f"{mutant}.{start}" for mutant, start in sorted(set(bad))))
    sys.exit(1)
print("MITER PASS")
