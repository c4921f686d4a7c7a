#!/usr/bin/env python3
# Drop output ports from a netlist

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"no module {args.top} in {args.netlist}")
    ports = [port.strip() for port in header.group(1).split(",")]
    for port in args.port:
        if port not in ports:
            sys.exit(f"{args.top} has no port {port}")
    kept = ",\n    ".join(port for port in ports if port not in args.port)
    body = text[header.end():]

    # turn each dropped output into a wire, so that its driver stays connected
    for port in args.port:
        body, count = re.subn(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;",
                              r"\1wire\2 " + port + ";", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"no output declaration of {port}")

    pathlib.Path(args.out).write_text(text[:header.start()] + f"module {args.top}(\n    {kept});" + body)
    print(f"wrote {args.out} without {', '.join(args.port)}")


if __name__ == "__main__":
    main()
