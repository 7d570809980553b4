#!/usr/bin/env python3
"""Bad input for the scan shift run: one flop taken off its chain"""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

instance = re.compile(r"^\s*SDFH\w+\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(SI|QN)\(([^()]*)\)")

flops = []
for match in instance.finditer(text):
    pins = {}
    for name, net in pin.findall(match.group(2)):
        pins[name] = (net.strip(), net)
    if "SI" in pins and "QN" in pins:
        flops.append((match.group(1).strip(), pins, match))

# Three flops A, B and C linked directly, then the SI nets of B and C swapped.
# A feeds C and B feeds itself, so the chain is one flop shorter and inverts
# the other way.
by_si = {pins["SI"][0]: (name, pins, match) for name, pins, match in flops}
chosen = None
for name_a, pins_a, _ in flops:
    b = by_si.get(pins_a["QN"][0])
    if b is None:
        continue
    c = by_si.get(b[1]["QN"][0])
    if c is not None and len({name_a, b[0], c[0]}) == 3:
        chosen = (name_a, b, c)
        break
if chosen is None:
    sys.exit("no three flops linked directly on a chain")

name_a, b, c = chosen
si_b = b[1]["SI"][1]
si_c = c[1]["SI"][1]


def rewire(match, net):
    body = pin.sub(lambda p: f".SI({net})" if p.group(1) == "SI" else p.group(0), match.group(2))
    return match.start(2), match.end(2), body


edits = sorted([rewire(b[2], si_c), rewire(c[2], si_b)], reverse=True)
for start, end, body in edits:
    text = text[:start] + body + text[end:]
open(target, "w").write(text)
print(f"skipped {b[0]}: {name_a} now feeds {c[0]}, and {b[0]} feeds itself")
