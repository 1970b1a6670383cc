#!/usr/bin/env python3
import argparse
import json
import sys


def compare(label, listed, used, ordered=False):
    if ordered:
        if listed == used:
            return []
        return ["%s: design.json lists %s, the build uses %s" % (label, listed, used)]
    errors = []
    for name in sorted(set(used) - set(listed)):
        errors.append("%s: %s is missing from design.json" % (label, name))
    for name in sorted(set(listed) - set(used)):
        errors.append("%s: %s is in design.json but not in the build" % (label, name))
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--rtl", nargs="*", default=[])
    parser.add_argument("--bench-files", nargs="*", default=[])
    parser.add_argument("--bench-runs", nargs="*", default=[])
    args = parser.parse_args()

    design = json.load(open(args.design))
    bench = design.get("bench") or {}

    errors = compare("RTL", design.get("files", []), args.rtl)

    # packages must come ahead of the modules that import them
    packages = [name for name in design.get("files", []) if name.endswith("_pkg.sv")]
    if design.get("files", [])[:len(packages)] != packages:
        errors.append("RTL: packages are not listed first")

    errors += compare("bench files", bench.get("files", []), args.bench_files)
    errors += compare("bench runs", bench.get("plusargs", []), args.bench_runs, ordered=True)

    for error in errors:
        print(error)
    print("design.json: %d problems" % len(errors))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
