# Written by scripts/frozen_config.py from the ECO's patch record. Do not edit.
[frozen]
start = "build/ising_core/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# PATCH FIGURES
# 65 cells added with 16 spare ties and 38 fill cells beside them,
# 122 fill cells removed, 65 nets added and 57 reconnected.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 65

[[goal]]
figure = "nets_rerouted"
min = 122
max = 122
