#!/usr/bin/env python3
import re
import sys

import odb

# The lane with every standard cell in SLVT, each swapped for its twin of
# the same footprint: the SLVT share must miss its limit.

THRESHOLD = re.compile(r"_ASAP7_75t_[LR]$")

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
swapped = 0
for instance in db.getChip().getBlock().getInsts():
    name = instance.getMaster().getName()
    if THRESHOLD.search(name):
        twin = db.findMaster(THRESHOLD.sub("_ASAP7_75t_SL", name))
        if twin is not None and instance.swapMaster(twin):
            swapped += 1
print(f"{swapped} cells swapped to SLVT")
odb.write_db(db, sys.argv[2])
