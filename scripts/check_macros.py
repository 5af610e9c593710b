#!/usr/bin/env python3
import os
import sys

import odb


def read_macros(path):
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, path)
    except Exception:
        return None
    if database.getChip() is None:
        return None
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            x, y = inst.getLocation()
            macros[inst.getName()] = (inst.getMaster().getName(), x / dbu, y / dbu, inst.getOrient())
    return macros


def describe(macro):
    master, x, y, orient = macro
    return f"{master} at ({x:.3f}, {y:.3f}) {orient}"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: openroad -python scripts/check_macros.py REFERENCE.odb DATABASE.odb")
    reference_path, database_path = sys.argv[1:]

    # READ BOTH DATABASES
    failures = []
    databases = {}
    for path in (reference_path, database_path):
        macros = read_macros(path) if os.path.isfile(path) else None
        if macros is None:
            failures.append(f"cannot read {path}")
        elif not macros:
            failures.append(f"no macro in {path}")
        databases[path] = macros or {}
    if failures:
        for failure in failures:
            print(f"check: FAIL {failure}")
        sys.exit(1)
    reference, database = databases[reference_path], databases[database_path]

    # COMPARE BY INSTANCE NAME
    # Locations are compared in microns, so a database with another DBU still matches.
    for name in sorted(reference.keys() | database.keys()):
        if name not in database:
            failures.append(f"{name} missing from {database_path} ({describe(reference[name])} in {reference_path})")
        elif name not in reference:
            failures.append(f"{name} extra in {database_path} ({describe(database[name])}, not in {reference_path})")
        elif reference[name] != database[name]:
            failures.append(f"{name} is {describe(database[name])}, {describe(reference[name])} in {reference_path}")

    for failure in failures:
        print(f"check: FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"check: PASS macros {len(database)} of {len(reference)} with the master, location and "
          f"orientation of {reference_path}")


main()
