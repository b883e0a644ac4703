# Meridian-ACQ sign-off

include = ["signoff/meridian_acq.limits.toml", "signoff/meridian_acq.settings.toml"]
design = "design.json"

# Speed grade
# The grade variable is set with the block's settings, which every metal-only ECO includes too.
name = "meridian_acq$grade"

# Layout under judgement
# Pass -D layout=placed to judge the placed design before routing.
[vars]
layout = "final"

[files]
synth = "build/synth/meridian_acq.v"
def = "build/flow/$layout.def"
gds = "build/flow/final.gds"
