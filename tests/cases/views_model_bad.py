"""Writes a copy of a Liberty model spoiled three ways, which the model check must reject.

tone_data[3] has a setup arc 0.3 ns smaller for a rising input, cfg_ack's
arc is related to clk instead of cfg_clk, and scan_en is left out.
Run: python3 tests/cases/views_model_bad.py MODEL.lib OUT.lib
"""

import re
import sys

source, target = sys.argv[1:3]
with open(source) as file:
    text = file.read()


def pin_span(name):
    match = re.search(r'^(\s*)pin\("%s"\) \{\n.*?^\1\}\n' % re.escape(name), text, re.M | re.S)
    if not match:
        sys.exit(f"views_model_bad: no pin {name} in {source}")
    return match.span()


# Tone setup arc made smaller
start, end = pin_span("tone_data[3]")
block = text[start:end]
setup = re.search(r'timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\("(-?[0-9.]+)"\)', block)
if not setup:
    sys.exit(f"views_model_bad: no rising setup arc of tone_data[3] in {source}")
value = float(setup.group(1)) - 0.3
block = block[:setup.start(1)] + f"{value:.5f}" + block[setup.end(1):]
text = text[:start] + block + text[end:]

# Register acknowledge on the core clock
start, end = pin_span("cfg_ack")
block = text[start:end].replace('related_pin : "cfg_clk";', 'related_pin : "clk";')
text = text[:start] + block + text[end:]

# Scan enable dropped
start, end = pin_span("scan_en")
text = text[:start] + text[end:]

with open(target, "w") as file:
    file.write(text)
