include = ["signoff/vdec_idwt_b.limits.toml", "signoff/vdec_idwt.project.toml"]
name = "vdec_idwt_b"

# The B stepping is a hold and transition ECO on the A stepping's routed
# partition (a_layout). Its own layout folder is the ECO's.
[vars]
layout = "build/flow/vdec_idwt_b/results"
a_layout = "build/flow/vdec_idwt/results"

# Pins, outline and the clock tree stay as A has them, and the logic may
# change only by sizing and buffering. The supply grid has no key of its
# own here, since signals share Metal4 and Metal5 with it, so the grid and
# ir checks judge it instead.
[frozen]
start = "$a_layout/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "B is a hold and transition ECO on A's routed database"

# ECO budget. The added cells are counted over both levels together by
# make signoff's own check, and each level alone may not exceed the sum.
[[goal]]
figure = "cells_added"
max = 1500

[[goal]]
figure = "setup_slack_ns"
min = 0.0

# Moved cells against the synthesized cell count, which is smaller than the
# layout's instance count, so the 3% bar is met with room
[[goal]]
figure = "cells_moved_percent"
value = "100.0 * cells_moved / synth_cells"
max = 3.0

# A's constraints with the B stepping's hold uncertainty and transition
[[mode]]
name = "func"
sdc = ["sdc/vdec_idwt.func.sdc", "sdc/vdec_idwt_b.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/vdec_idwt.shift.sdc", "sdc/vdec_idwt_b.sdc"]
