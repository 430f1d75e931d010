# Copy of a flat netlist with some output ports turned into wires: drop_ports.py IN.v OUT.v TOP PORT...

import re
import sys


def main():
    source, target, top, *ports = sys.argv[1:]
    text = open(source).read()
    header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S | re.M)
    if header is None:
        sys.exit(f"drop_ports: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_ports: {top} has no port {', '.join(missing)}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text, 1)
        if count != 1:
            sys.exit(f"drop_ports: {port} is not declared as an output of {top}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
