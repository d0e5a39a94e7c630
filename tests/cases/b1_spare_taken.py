import sys

import odb

# The routed base hub after an earlier fix that took spare_g04_oa21_0, the
# first spare that the B1 change plans for the timer's compare: its output
# now drives a net of that fix.
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
spare = block.findInst("spare_g04_oa21_0")
if spare is None:
    raise SystemExit("no spare_g04_oa21_0 in the database")
spare.setDoNotTouch(False)
spare.findITerm("Y").connect(odb.dbNet_create(block, "earlier_fix_net"))
spare.setDoNotTouch(True)
odb.write_db(database, sys.argv[2])
print("spare_g04_oa21_0 drives earlier_fix_net")
