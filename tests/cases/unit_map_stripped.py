"""Database with the unit names stripped, for the unit map. Usage: openroad -python unit_map_stripped.py ODB BAD_ODB"""
import sys

import odb

odb_path, bad_path = sys.argv[1:3]

db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()

# Hierarchical names replaced by generated ones, as a netlist written without them
renamed = 0
for inst in block.getInsts():
    if "." in inst.getName():
        renamed += 1
        inst.rename(f"stripped_{renamed}")

odb.write_db(db, bad_path)
print(f"{renamed} instances renamed in {bad_path}")
