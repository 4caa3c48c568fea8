# revision B's request port budget, in place of the specification's 400 ps
[[timing.port]]
name = ["req_*", "rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]

# At most 3% of the top's instances may be added or moved: 3% of revision A's 42,464 placed cells, as the
# specification's section Revision B derives it.
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 1273
