#!/usr/bin/env python3
# Netlist copy without some outputs

import re
import sys


def drop(text, top, names):
    """Take the outputs off the top module's port list and keep them as wires."""
    start = re.search(rf"\bmodule\s+{re.escape(top)}\s*\(", text)
    if not start:
        raise SystemExit(f"drop_outputs: no module {top}")
    end = text.index("endmodule", start.end())
    head_end = text.index(");", start.end())
    ports = [port.strip() for port in text[start.end():head_end].split(",")]
    kept = [port for port in ports if port not in names]
    if len(kept) + len(names) != len(ports):
        raise SystemExit(f"drop_outputs: {top} lacks one of {' '.join(names)}")
    body = text[head_end:end]
    for name in names:
        body, count = re.subn(rf"\boutput(\s+(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;", rf"wire\1{name};", body)
        if count != 1:
            raise SystemExit(f"drop_outputs: no output declaration of {name}")
    return text[:start.end()] + ", ".join(kept) + body + text[end:]


def main():
    source, target, top, *names = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(drop(text, top, names))
    print(f"drop_outputs: {target} without {' '.join(names)}")


if __name__ == "__main__":
    main()
