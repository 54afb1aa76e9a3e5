#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# flipped_pin.py
# Abstract with one pin's direction turned round
# -----------------------------------------------------------------------------

import re
import sys

source, target, pin = sys.argv[1:4]
text = open(source).read()

block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.M | re.S)
if not block:
    sys.exit(f"flipped_pin: no pin {pin} in {source}")

turned = {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}
body, count = re.subn(r"DIRECTION (INPUT|OUTPUT) ;", lambda match: f"DIRECTION {turned[match[1]]} ;",
                      block.group(0), count=1)
if count != 1:
    sys.exit(f"flipped_pin: pin {pin} is neither input nor output")

open(target, "w").write(text[:block.start()] + body + text[block.end():])
print(f"flipped_pin: {target} has {pin} turned round")
