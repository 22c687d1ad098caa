"""Writes a copy of an abstract spoiled as release 1.0's was, which the abstract check must reject.

Every layer's obstruction becomes one rectangle over the pins that stops
7.5 um short of the east edge, and SYMMETRY is dropped.
Run: python3 tests/cases/abstract_bad.py GOOD.lef OUT.lef
"""

import re
import sys

good, out = sys.argv[1:]
with open(good) as file:
    text = file.read()

width, height = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M).groups()
east = f"{float(width) - 7.5:.3f}".rstrip("0").rstrip(".")

start = text.index("\n  OBS\n")
end = text.index("\n  END\n", start)
layers = re.findall(r"LAYER (\S+) ;", text[start:end])
if not layers:
    sys.exit(f"abstract_bad: no obstruction in {good}")
obstruction = "".join(f"    LAYER {layer} ;\n     RECT  0 0 {east} {height} ;\n" for layer in layers)
text = text[:start] + "\n  OBS\n" + obstruction.rstrip("\n") + text[end:]

text, dropped = re.subn(r"^\s*SYMMETRY[^\n]*\n", "", text, flags=re.M)
if dropped != 1:
    sys.exit(f"abstract_bad: no SYMMETRY in {good}")

with open(out, "w") as file:
    file.write(text)
