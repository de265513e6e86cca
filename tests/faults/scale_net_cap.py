import re
import sys
from pathlib import Path

if len(sys.argv) != 5:
    sys.exit("usage: scale_net_cap.py LAYOUT.spef INSTANCE PIN FACTOR")
path, instance, pin, factor = Path(sys.argv[1]), sys.argv[2], sys.argv[3], float(sys.argv[4])

# the name map gives the instance its index, and the net whose connections
# name that index with the pin is the one driven
text = path.read_text().split("\n")
index = None
for line in text:
    words = line.split()
    if len(words) == 2 and words[0].startswith("*") and words[1].replace("\\", "") == instance:
        index = words[0]
        break
if index is None:
    sys.exit(f"scale_net_cap.py: {instance} is not in the name map of {path}")

net_start = None
target = None
scaled = 0
section = None
for number, line in enumerate(text):
    words = line.split()
    if line.startswith("*D_NET"):
        net_start, section = number, None
    elif line.startswith("*CONN"):
        section = "conn"
    elif line.startswith("*CAP"):
        section = "cap"
    elif line.startswith("*RES") or line.startswith("*END"):
        section = None
    elif section == "conn" and len(words) > 1 and words[1] == f"{index}:{pin}":
        target = net_start
    elif section == "cap" and net_start == target and len(words) >= 3:
        words[-1] = f"{float(words[-1]) * factor:.6g}"
        text[number] = " ".join(words)
        scaled += 1

if not scaled:
    sys.exit(f"scale_net_cap.py: no capacitance found on the net of {instance}/{pin}")
path.write_text("\n".join(text))
print(f"scale_net_cap.py: {scaled} capacitances of the net of {instance}/{pin} scaled by {factor}")
