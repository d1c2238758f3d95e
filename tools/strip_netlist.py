"""Copy a flat netlist without physical-only cells and with some output ports turned into plain wires."""
import re
import sys

names = set(sys.argv[1:])
text = sys.stdin.read()

# taps, fill and decaps have no function and no Liberty
text = re.sub(r"^\s*(?:TAPCELL|FILLER|DECAP)\w*\s+[^;]*;\n", "", text, flags=re.M)

# port list of the first module
head_end = text.index(";", text.index("module"))
head = text[:head_end]
ports = re.sub(r"\s+", "", head[head.index("(") + 1:head.rindex(")")]).split(",")
kept = [port for port in ports if port.lstrip("\\") not in names]
head = head[:head.index("(") + 1] + "\n  " + ",\n  ".join(kept) + "\n)"

# declarations
body = text[head_end:]
for name in names:
    body, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;",
                          r"wire\1" + name + ";", body)
    if count != 1:
        sys.exit(f"strip_netlist: no single output declaration of {name}")

sys.stdout.write(head + body)
