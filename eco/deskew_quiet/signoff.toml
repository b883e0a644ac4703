# meridian_acq metal-only ECO deskew_quiet sign-off

# The block's locked limits and its own settings, as its release is judged. The settings file
# defines the grade variable, so that -D grade=... names the grade's run and record here too.
include = ["signoff/meridian_acq.limits.toml", "signoff/meridian_acq.settings.toml"]
name = "meridian_acq_eco_$eco$grade"
design = "$build/eco/$eco/design.json"

# ECO and its build
# make passes -D build=$(BUILD) -D base=$(ECO_BASE), so that the checks read what it has built.
[vars]
eco = "deskew_quiet"
build = "build"
base = "build/eco/lane_hold/flow"

# Patched layout, and the patched RTL synthesized again
[files]
synth = "$build/eco/$eco/synth/meridian_acq.v"
def = "$build/eco/$eco/flow/final.def"
gds = "$build/eco/$eco/flow/final.gds"

# Released layout
# Only metal and via layers may change. Every cell keeps its place, spare cells and the clock tree's
# sinks included, and the pins and outline stay as released. An ECO that must change a sink lists it
# under except, with a reason.
[frozen]
start = "$base/final.def"
keep = ["ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
