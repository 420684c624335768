#!/usr/bin/env python3
# ============================================================================
# bad_handoff.py : hand-off views with planted faults
# ============================================================================

# bad_handoff.py KIND SOURCE TARGET copies one good view with faults:
#   lef     the pin media0_ready left out, ingress_valid moved 1 um along its
#           edge, the VDD shapes moved to M8 and the M3 obstruction left out
#   helper  the arrival helper sourced at the top of the constraints
#   delay   the largest input delay of media0_ready 100 ps lower
#   spef    the parasitics of the net from media0_ready left out

import re
import sys

kind, source, target = sys.argv[1:4]
with open(source) as view:
    text = view.read()

planted = {}


def move_pin(match):
    values = [float(value) for value in match.group(2).split()]
    values[1] -= 1.0
    values[3] -= 1.0
    return match.group(1) + " ".join(f"{value:g}" for value in values)


def move_supply(match):
    return match.group(0).replace("LAYER M9 ;", "LAYER M8 ;")


def lower_delay(match):
    return f"{match.group(1)}{float(match.group(2)) - 100.0:.4f}{match.group(3)}"


if kind == "lef":
    text, planted["pins"] = re.subn(r"  PIN media0_ready\n.*?  END media0_ready\n", "", text, flags=re.S)
    text, planted["pin_places"] = re.subn(r"(  PIN ingress_valid\n(?:(?!  END).*\n)*?\s+RECT\s+)([-\d. ]+\d)",
                                          move_pin, text)
    text, planted["supply"] = re.subn(r"  PIN VDD\n.*?  END VDD\n", move_supply, text, flags=re.S)
    text, planted["obstructions"] = re.subn(r"    LAYER M3 ;\n\s+RECT[^;]*;\n", "", text)
elif kind == "helper":
    text, planted["helper"] = re.subn(r"^current_design", "source /opt/signoff/sdc.tcl\ncurrent_design", text,
                                      flags=re.M)
elif kind == "delay":
    text, planted["delay"] = re.subn(r"^(set_input_delay )([\d.]+)( -clock .* -max .*\{media0_ready\}\]\s*)$",
                                     lower_delay, text, flags=re.M)
elif kind == "spef":
    # A SPEF with a name map names the net by its index there
    index = re.search(r"^(\*\d+) media0_ready$", text, flags=re.M)
    name = re.escape(index.group(1) if index else "media0_ready")
    text, planted["spef"] = re.subn(rf"\*D_NET {name} .*?\*END\n", "", text, flags=re.S)
else:
    sys.exit(f"unknown kind {kind}")

missing = [name for name, count in planted.items() if count != 1]
if missing:
    sys.exit(f"could not plant {missing} in {source}")

with open(target, "w") as view:
    view.write(text)
print(f"planted {sorted(planted)} in {target}")
