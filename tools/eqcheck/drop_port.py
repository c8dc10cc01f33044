#!/usr/bin/env python3
"""Copy a flat netlist with one output port of its top turned into a wire."""

import re
import sys


def main():
    top, port, source, target = sys.argv[1:5]
    text = open(source).read()
    start = re.search(rf"\bmodule\s+{re.escape(top)}\s*\(", text)
    if not start:
        sys.exit(f"drop_port: no module {top} in {source}")
    end = text.index("endmodule", start.end())
    body = text[start.start():end]

    # Take the port out of the header list
    header_end = body.index(");")
    header = body[:header_end]
    names = re.sub(rf"(,\s*)?\b{re.escape(port)}\b(\s*,)?", lambda match: "," if match[1] and match[2] else "", header, count=1)
    if names == header:
        sys.exit(f"drop_port: {port} is not a port of {top}")

    # Declare it as a wire, so that its drivers stay
    rest, count = re.subn(rf"\boutput\b(\s*(?:\[[^\]]*\])?\s*){re.escape(port)}\s*;", rf"wire\1{port};", body[header_end:], count=1)
    if count != 1:
        sys.exit(f"drop_port: no output declaration of {port}")
    open(target, "w").write(text[:start.start()] + names + rest + text[end:])
    print(f"drop_port: {port} of {top} is a wire in {target}")


if __name__ == "__main__":
    main()
