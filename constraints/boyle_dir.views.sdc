# the functional constraints without their driving cell, so that the written arcs carry no driver delay
# on the clock ports
set without_driving_cell 1
source constraints/boyle_dir.func.sdc
