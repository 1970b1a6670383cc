#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\)\s*;" % re.escape(args.top), text, re.S)
    if not header:
        raise SystemExit("module %s not found in %s" % (args.top, args.netlist))

    names = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in names:
            raise SystemExit("port %s not found in module %s" % (port, args.top))
    kept = [name for name in names if name not in args.port]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)\\?%s\s*;" % re.escape(port), re.M)
        text, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + port + ";", text, count=1)
        if count != 1:
            raise SystemExit("no output declaration of %s" % port)

    open(args.output, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
