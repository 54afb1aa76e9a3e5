#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# macro_pin_tied.py
# Routed netlist with one SRAM data input tied low
# -----------------------------------------------------------------------------

import re
import sys

source, target, instance, pin, bit, width = sys.argv[1:7]
lines = open(source).read().split("\n")

# A bus pin lists its nets from the top bit down, one to a line, the first
# on the instance's own line
start = next((number for number, line in enumerate(lines)
              if f"\\{instance} " in line and f".{pin}({{" in line), None)
if start is None:
    sys.exit(f"no pin {pin} on {instance} in {source}")
number = start + int(width) - 1 - int(bit)
line = lines[number]
if number == start:
    changed = re.sub(r"(\." + pin + r"\(\{)([^,}]+)", r"\g<1>1'b0", line, count=1)
else:
    changed = re.sub(r"^(\s*)([^,}\s]+)", r"\g<1>1'b0", line, count=1)
if changed == line or "1'b0" in line:
    sys.exit(f"bit {bit} of {instance}/{pin} not found")
lines[number] = changed
open(target, "w").write("\n".join(lines))
print(f"{instance}/{pin}[{bit}]: {line.strip()} tied low")
