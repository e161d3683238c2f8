import re
import sys

line_pattern = re.compile(r"^power check (\w+) judged (\d+) forbidden (\d+) violations (\d+)$")

# read checks judge beats alone; gate checks must also have met a cycle their rule forbids
read_checks = {"read_forward", "read_clean", "read_needed", "read_idle", "read_written_row"}

totals = {}
failed = []

for path in sys.argv[1:]:
    seen = 0
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            match = line_pattern.match(line)
            if match:
                name = match.group(1)
                counts = totals.setdefault(name, [0, 0, 0])
                for position in range(3):
                    counts[position] += int(match.group(position + 2))
                seen += 1
            elif line.startswith("POWER CHECK FAIL") or line.startswith("POWER VIOLATION"):
                print(f"{path}: {line}")
    if seen == 0:
        failed.append(f"{path} has no power check counts")

if not totals:
    failed.append("no log was given")

for name, (judged, forbidden, violations) in totals.items():
    print(f"{name:18s} judged {judged:9d} forbidden {forbidden:9d} violations {violations}")
    if violations:
        failed.append(f"{name}: {violations} violations")
    if judged == 0:
        failed.append(f"{name}: nothing judged")
    if name not in read_checks and forbidden == 0:
        failed.append(f"{name}: no cycle that its rule forbids")

for reason in failed:
    print(f"failed: {reason}")
print("POWER CHECK FAIL" if failed else "POWER CHECK PASS")
sys.exit(1 if failed else 0)
