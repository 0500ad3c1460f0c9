#!/usr/bin/env python3
"""Print a rumur counterexample, one line per rule with the fields it changed."""
import re
import sys

text = open(sys.argv[1]).read()
start = text.find("The following is the error trace")
if start < 0:
    sys.exit("trace.py: no error trace in " + sys.argv[1])
lines = text[start:].splitlines()
print(lines[2].strip())
skip = re.compile(r"^(processed|first_issue)\[")
step = None
fields = []
for line in lines[3:]:
    if line.startswith("End of the error trace"):
        break
    match = re.match(r'^(Startstate \d+|Rule "(.*)"(.*)) fired\.$', line)
    if match:
        step = match.group(2) + match.group(3) if match.group(2) else "start"
        fields = []
        continue
    if line.startswith("----------"):
        if step and step != "start":
            print("  " + step + ": " + ", ".join(fields))
        continue
    if ":" in line and not skip.match(line) and not line.endswith("Undefined"):
        fields.append(line.strip())
