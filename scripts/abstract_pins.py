#!/usr/bin/env python3
# Pins of a LEF abstract, one line a shape, or their difference from a list
# Usage: abstract_pins.py LEF            writes the pin list
#        abstract_pins.py LEF LIST       fails if the LEF's pins differ from LIST
import sys


def pins(path):
    lines = []
    name = direction = use = layer = None
    with open(path) as lef:
        for raw in lef:
            words = raw.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PIN" and len(words) == 2:
                name, direction, use, layer = words[1], None, None, None
            elif name is None:
                continue
            elif words[0] == "DIRECTION":
                direction = words[1]
            elif words[0] == "USE":
                use = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None or len(words) != 5:
                    sys.exit(f"FAIL {path}: a RECT of pin {name} that cannot be read: {raw.strip()}")
                box = " ".join(f"{float(value):.3f}" for value in words[1:])
                lines.append(f"{name} {direction} {use} {layer} {box}")
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                name = None
    if not lines:
        sys.exit(f"FAIL {path}: no pin shapes found")
    return sorted(lines)


if len(sys.argv) == 2:
    print("\n".join(pins(sys.argv[1])))
    sys.exit(0)
if len(sys.argv) != 3:
    sys.exit("usage: abstract_pins.py LEF [LIST]")

found = pins(sys.argv[1])
with open(sys.argv[2]) as listing:
    expected = sorted(line.strip() for line in listing if line.strip() and not line.startswith("#"))
missing = sorted(set(expected) - set(found))
extra = sorted(set(found) - set(expected))
for line in missing:
    print(f"FAIL pin shape missing: {line}")
for line in extra:
    print(f"FAIL pin shape not in the list: {line}")
if missing or extra:
    print(f"FAIL abstract pins: {len(missing)} missing, {len(extra)} new, against {sys.argv[2]}")
    sys.exit(1)
print(f"PASS abstract pins: all {len(found)} pin shapes of {sys.argv[1]} as in {sys.argv[2]}")
