"""Count the nets whose routing differs between two databases.

Run as: openroad -python -no_init route_compare.py START.odb RESULT.odb REPORT
A net counts as unchanged when its wire has the same encoded length, the
same number of shapes and the same wire length in both: a proxy, which
takes two different wires of equal length and shape count as one. It
writes the counts and the total wire length to REPORT.
"""

import sys

import odb


def wires(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"route_compare: {path} holds no block")
    found = {}
    for net in chip.getBlock().getNets():
        wire = net.getWire()
        if wire is None:
            continue
        found[net.getName()] = (wire.length(), wire.count(), wire.getLength())
    if not found:
        sys.exit(f"route_compare: {path} holds no routed net")
    return found, chip.getBlock().getDbUnitsPerMicron()


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: route_compare.py START.odb RESULT.odb REPORT")
    start, dbu = wires(sys.argv[1])
    result, result_dbu = wires(sys.argv[2])
    if dbu != result_dbu:
        sys.exit("route_compare: the databases differ in their units")
    same = sum(1 for name, key in result.items() if start.get(name) == key)
    new = sum(1 for name in result if name not in start)
    gone = sum(1 for name in start if name not in result)
    lines = [
        f"start {sys.argv[1]}",
        f"result {sys.argv[2]}",
        f"routed nets: {len(start)} at the start, {len(result)} in the result",
        f"unchanged: {same}",
        f"changed: {len(result) - same - new}",
        f"new: {new}",
        f"no longer routed: {gone}",
        f"wire length: {sum(k[2] for k in start.values()) / dbu:.1f} um at the start, "
        f"{sum(k[2] for k in result.values()) / dbu:.1f} um in the result",
    ]
    with open(sys.argv[3], "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


main()
