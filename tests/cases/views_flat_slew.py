import re
import sys

source, target = sys.argv[1], sys.argv[2]
tables = re.compile(r'^\s*\w+\((data_delay_template|constraint_template)\) \{$')
rows = re.compile(r'^(\s*values\()(.*)(\);)$')
flattened = 0
inside = False
lines = []
with open(source) as file:
    for line in file.read().split("\n"):
        if tables.match(line):
            inside = True
        match = rows.match(line) if inside else None
        if match:
            values = re.findall(r'"[^"]*"', match.group(2))
            line = match.group(1) + ", ".join([values[0]] * len(values)) + match.group(3)
            flattened += 1
            inside = False
        lines.append(line)
if not flattened:
    sys.exit(f"views_flat_slew: no table over data slew in {source}")
with open(target, "w") as file:
    file.write("\n".join(lines))
print(f"views_flat_slew: {flattened} tables flattened")
