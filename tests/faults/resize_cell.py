import re
import sys
from pathlib import Path

if len(sys.argv) != 4:
    sys.exit("usage: resize_cell.py LAYOUT.def INSTANCE DRIVE")
path, instance, drive = Path(sys.argv[1]), sys.argv[2], sys.argv[3]

# component lines read "- NAME MASTER + ...", with the brackets of NAME escaped;
# the master keeps its function and pins, and takes the drive strength given
lines = path.read_text().split("\n")
found = []
for number, line in enumerate(lines):
    words = line.split()
    if len(words) > 3 and words[0] == "-" and words[1].replace("\\", "") == instance and words[3] == "+":
        found.append(words[2])
        words[2] = re.sub(r"_\d+$", f"_{drive}", words[2])
        lines[number] = line[:len(line) - len(line.lstrip())] + " ".join(words)

if len(found) != 1:
    sys.exit(f"resize_cell.py: {instance} is placed {len(found)} times in {path}")
path.write_text("\n".join(lines))
print(f"resize_cell.py: {instance} changed from {found[0]} to drive {drive}")
