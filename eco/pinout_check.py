import re
import sys


# Every line but the rows of the scan chain table, which count flops and latches
def pad_lines(path):
    lines = []
    in_chains = False
    for line in open(path):
        if line.startswith("Scan chains"):
            in_chains = True
        if in_chains and re.match(r"\d+\s+``fe_cell_", line):
            continue
        lines.append(line.rstrip("\n"))
    return lines


release, eco = sys.argv[1], sys.argv[2]
before = pad_lines(release)
after = pad_lines(eco)
if len(before) < 100:
    sys.exit(f"PINOUT CHECK FAIL: {release} has only {len(before)} lines")
changed = [(number, old, new) for number, (old, new) in enumerate(zip(before, after), 1) if old != new]
if len(before) != len(after):
    changed.append((min(len(before), len(after)), f"{len(before)} lines", f"{len(after)} lines"))
for number, old, new in changed[:10]:
    print(f"line {number}: {old!r} became {new!r}")
if changed:
    sys.exit(f"PINOUT CHECK FAIL: {len(changed)} lines differ outside the scan chain table")
print(f"PINOUT CHECK PASS: {len(before)} lines equal, scan chain rows left out")
