include = ["signoff/vdec_idwt.limits.toml", "signoff/vdec_idwt.project.toml"]
name = "vdec_idwt"

# The layout under judgement: the flow's final folder, or another folder of
# the same synthesis (an ECO's) with -D layout=FOLDER
[vars]
layout = "build/flow/vdec_idwt/results"

[[mode]]
name = "func"
sdc = ["sdc/vdec_idwt.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/vdec_idwt.shift.sdc"]
