import re
import sys

path = sys.argv[1]
text = open(path).read()

# The timer relates a clock defined on an output port to that port itself, which no reader
# accepts, so those timing groups are removed.
pin_pattern = re.compile(r'(    pin\("([^"]+)"\) \{\n)(.*?)(\n    \}\n)', re.S)
removed = 0


def drop_self_arcs(match):
    global removed
    name, body = match.group(2), match.group(3)
    groups = re.split(r"(?=\n      timing\(\) \{)", body)
    kept = [group for group in groups if f'related_pin : "{name}";' not in group]
    removed += len(groups) - len(kept)
    return match.group(1) + "".join(kept) + match.group(4)


text = pin_pattern.sub(drop_self_arcs, text)
open(path, "w").write(text)
print(f"{path}: {removed} timing groups of an output related to itself removed")
