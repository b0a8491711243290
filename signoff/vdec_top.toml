include = ["signoff/vdec_top.limits.toml", "signoff/vdec_top.project.toml"]
name = "vdec_top"

# The layout under judgement: the flow's final folder, or another folder of
# the same synthesis (a continued route's or an ECO's) with -D layout=FOLDER.
# A layout built in another work folder (make signoff's, copied) names its
# own synthesis folder with -D synth=FOLDER and the partition views it was
# built on with -D idwt=FOLDER.
[vars]
layout = "build/flow/vdec_top/results"
synth = "build/flow/vdec_top/results"
idwt = "build/flow/vdec_idwt/results"

[[mode]]
name = "func"
sdc = ["sdc/vdec_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/vdec_top.shift.sdc"]
