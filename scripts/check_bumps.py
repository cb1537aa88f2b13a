#!/usr/bin/env python3
# ===========================================================================
# check_bumps.py : sign-off power sources against the grid's bump list
# ===========================================================================

import sys
import tomllib


def sources(path, table):
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    if table:
        data = data.get(table, {})
    found = data.get("sources", {})
    return {net: [tuple(point) for point in found.get(net, [])] for net in ("VDD", "VSS")}


def main():
    if len(sys.argv) != 3:
        print("usage: check_bumps.py CONFIG.toml BUMP_SOURCES.toml")
        return 2
    config, generated = sys.argv[1], sys.argv[2]
    try:
        wanted = sources(generated, None)
        given = sources(config, "power")
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"check_bumps: FAIL, {error}")
        return 1

    failed = False
    for net in ("VDD", "VSS"):
        if not wanted[net]:
            print(f"check_bumps: FAIL, {generated} lists no {net} source")
            failed = True
            continue
        if given[net] != wanted[net]:
            missing = len(set(wanted[net]) - set(given[net]))
            extra = len(set(given[net]) - set(wanted[net]))
            print(f"check_bumps: FAIL, {net}: {len(given[net])} sources in {config}, "
                  f"{len(wanted[net])} from the grid ({missing} missing, {extra} not on the grid)")
            failed = True
        else:
            print(f"check_bumps: {net} {len(given[net])} sources match the grid")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
