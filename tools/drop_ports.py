import re
import sys

names = sys.argv[1:]
text = sys.stdin.read()


def drop_from_header(match):
    ports = [port.strip() for port in match.group(2).split(",")]
    kept = [port for port in ports if re.sub(r"\\|\s", "", port) not in names]
    return match.group(1) + "(" + ", ".join(kept) + ");"


# the port lists of module headers
text = re.sub(r"(module\s+\S+\s*)\(([^;]*?)\);", drop_from_header, text)

# the dropped outputs stay as wires, so whatever drives them stays legal
for name in names:
    declaration = r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)\\?" + re.escape(name) + r"(\s*;)"
    text, count = re.subn(declaration, r"wire\1" + name + r"\2", text)
    if count == 0:
        sys.exit(f"drop_ports.py: no output {name} in the netlist")

sys.stdout.write(text)
