#!/usr/bin/env python3
"""Copy a flat Verilog netlist with one output port of the top turned into an inner wire."""

import re
import sys


def main():
    path, top, port = sys.argv[1:4]
    text = open(path).read()
    start = re.search(r"\bmodule\s+\\?%s\b" % re.escape(top), text)
    if not start:
        sys.exit(f"module {top} not found in {path}")
    end = text.index("endmodule", start.end())
    module = text[start.start():end]
    header_end = module.index(";")
    header = module[:header_end]
    names = re.escape(port)
    header, found = re.subn(r",\s*\\?%s\b\s*(?=[,)])|\\?%s\b\s*,\s*" % (names, names), "", header, count=1)
    if not found:
        sys.exit(f"port {port} not in the port list of {top}")
    body = module[header_end:]
    body, found = re.subn(r"\boutput(\s*(?:\[[^\]]*\])?\s*\\?%s\s*;)" % names, r"wire\1", body, count=1)
    if not found:
        sys.exit(f"no output declaration of {port} in {top}")
    sys.stdout.write(text[:start.start()] + header + body + text[end:])


if __name__ == "__main__":
    main()
