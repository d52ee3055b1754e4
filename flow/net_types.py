import os
import sys

import odb

if len(sys.argv) != 3:
    sys.exit("usage: openroad -python flow/net_types.py ODB NET_LIST")
database_file, list_file = sys.argv[1:]
if not os.path.isfile(database_file):
    sys.exit(f"net_types: no database {database_file}")

database = odb.dbDatabase.create()
odb.read_db(database, database_file)
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    sys.exit(f"net_types: {database_file} holds no block")

# NET LIST
# The GDS names a shape's net in property 1 without the backslashes that the database keeps before
# brackets, so they are dropped here to make the names match.
wanted = ("CLOCK", "POWER", "GROUND")
counts = dict.fromkeys(wanted, 0)
with open(list_file, "w") as listing:
    for net in chip.getBlock().getNets():
        kind = net.getSigType()
        if kind in wanted:
            listing.write(f"{kind} {net.getName().replace(chr(92), '')}\n")
            counts[kind] += 1

print("net_types: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()) + f" nets written to {list_file}")
if counts["CLOCK"] == 0 or counts["POWER"] + counts["GROUND"] == 0:
    sys.exit(f"net_types: {database_file} has no clock or no supply nets")
