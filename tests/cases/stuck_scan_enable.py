# bad input for scripts/gate_sim.py shift: a copy of a netlist with the scan enable of its
# first scan flop tied low, which breaks that flop's chain
import re
import sys

with open(sys.argv[1]) as netlist:
    text = netlist.read()
flop = re.search(r"sg13g2_sdfrbpq?_\d (\\\S+ |\S+)\s*\((.*?)\);", text, re.S)
if flop is None:
    sys.exit(f"no scan flop in {sys.argv[1]}")
body = re.sub(r"\.SCE\([^)]*\)", ".SCE(1'b0)", flop.group(2))
with open(sys.argv[2], "w") as netlist:
    netlist.write(text[:flop.start(2)] + body + text[flop.end(2):])
print(f"scan enable of {flop.group(1).strip()} tied low")
