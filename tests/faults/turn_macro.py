import sys
from pathlib import Path

if len(sys.argv) != 4:
    sys.exit("usage: turn_macro.py LAYOUT.def INSTANCE ORIENTATION")
path, instance, orientation = Path(sys.argv[1]), sys.argv[2], sys.argv[3]

# component lines read "- NAME MASTER + FIXED ( X Y ) ORIENT ;", with the brackets of NAME escaped
lines = path.read_text().split("\n")
found = 0
for number, line in enumerate(lines):
    words = line.split()
    if len(words) == 11 and words[0] == "-" and words[1].replace("\\", "") == instance and words[3] == "+":
        words[9] = orientation
        lines[number] = line[:len(line) - len(line.lstrip())] + " ".join(words)
        found += 1

if found != 1:
    sys.exit(f"turn_macro.py: {instance} is placed {found} times in {path}")
path.write_text("\n".join(lines))
print(f"turn_macro.py: {instance} turned to {orientation}")
