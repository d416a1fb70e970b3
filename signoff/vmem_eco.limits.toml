# Metal-only functional change on the released database: the specification's limits, and base layers unchanged

include = "signoff/vmem.limits.toml"

# Only metal and via layers may change: no cell added, removed, resized or moved
[frozen]
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
