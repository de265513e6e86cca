import re
import sys
from pathlib import Path

if len(sys.argv) != 5 or sys.argv[4] not in ("0", "1"):
    sys.exit("usage: tie_pin.py NETLIST INSTANCE PIN 0|1")
path, instance, pin, value = Path(sys.argv[1]), sys.argv[2], sys.argv[3], sys.argv[4]

# an instance reads " CELL NAME (.PIN(NET), ...);", with an escaped NAME after a backslash
text = path.read_text()
found = list(re.finditer(rf"^ \S+ \\?{re.escape(instance)} +\((.*?)\);$", text, re.M | re.S))
if len(found) != 1:
    sys.exit(f"tie_pin.py: {instance} appears {len(found)} times in {path}")
body = found[0]
connection = list(re.finditer(rf"\.{re.escape(pin)}\(([^()]*)\)", body.group(1)))
if len(connection) != 1:
    sys.exit(f"tie_pin.py: {instance} has no pin {pin}")
start = body.start(1) + connection[0].start(1)
end = body.start(1) + connection[0].end(1)
path.write_text(text[:start] + f"1'b{value}" + text[end:])
print(f"tie_pin.py: {pin} of {instance} tied to 1'b{value} in place of {text[start:end]}")
