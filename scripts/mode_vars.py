#!/usr/bin/env python3
"""Print the vars of one [[mode]] of a sign-off configuration as NAME=VALUE words.

A speed grade's period and port budgets are set once, in its sign-off
configuration, and the flow takes them from there. Exits 1 if the file, the mode
or its vars are missing, or a value holds a space.
"""
import sys
import tomllib


def main():
    if len(sys.argv) != 3:
        print("usage: mode_vars.py CONFIG MODE", file=sys.stderr)
        return 1
    path, mode = sys.argv[1:]
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"mode vars: {path}: {error}", file=sys.stderr)
        return 1
    modes = [entry for entry in config.get("mode", []) if entry.get("name") == mode]
    if len(modes) != 1 or not modes[0].get("vars"):
        print(f"mode vars: {path} has no vars for mode {mode}", file=sys.stderr)
        return 1
    words = []
    for name, value in modes[0]["vars"].items():
        value = str(value)
        if not name.isidentifier() or not value or any(c.isspace() for c in value):
            print(f"mode vars: {path}: {name} = '{value}' can't be passed on", file=sys.stderr)
            return 1
        words.append(f"{name}={value}")
    print(" ".join(words))
    return 0


if __name__ == "__main__":
    sys.exit(main())
