import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# The bond pads are drawn cells with no function, and eqcheck has no view of them.
text = re.sub(r"^ *bondpad_70x70 [^;]*;\n", "", text, flags=re.M)

# eqcheck holds scan_en at its port, but the pad is a box that it compares at its pins alone,
# so the constant would stop at the pad. The scan enable net is driven from the port instead.
pad = re.search(r"sg13g2_IOPadIn\s+u_pad_scan_en\s*\(([^;]*)\);", text)
if pad is None:
    sys.exit("prepare_netlist: no u_pad_scan_en in " + source)
core_net = re.search(r"\.p2c\(\s*([^)\s]+)\s*\)", pad.group(1))
if core_net is None:
    sys.exit("prepare_netlist: u_pad_scan_en has no p2c connection")
net = core_net.group(1)
rewired = pad.group(0).replace(core_net.group(0), ".p2c(scan_en_pad_unread)")
text = text.replace(pad.group(0), "wire scan_en_pad_unread;\n  " + rewired)
text = re.sub(r"\nendmodule", "\n  assign %s = scan_en;\nendmodule" % net, text, count=1)
open(target, "w").write(text)
