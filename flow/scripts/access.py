# ============================================================================
# access.py : pin access points ahead of detailed routing
# ============================================================================

import os

from openroad import Design, Tech

build = os.environ["BUILD"]
source = os.path.join(build, os.environ["STAGE_FROM"] + ".odb")
target = os.path.join(build, os.environ["STAGE_TO"] + ".odb")

tech = Tech()
design = Design(tech)
design.readDb(source)

# The access points are stored in the database, and the detailed router
# reads them in a session of its own, so a routing run that stops can be
# started again without this step.
design.evalTclString("pin_access -verbose 1")

design.evalTclString(f"write_db {target}")
print(f"saved {target}")
