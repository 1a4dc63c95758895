# Top GDS with the partition's layout left out
import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
partition = layout.cell("stream_partition")
if partition is None:
    sys.exit(f"{source} has no stream_partition cell")

# Empty the partition as a DEF stream without the merge leaves it
partition.prune_subcells()
partition.clear_shapes()
layout.write(target)
print(f"wrote {target} with stream_partition empty")
