# Sign-off configuration of the waited-bit change: release 1.2.1's layout with spare cells wired in metal
include = ["signoff/tufa_crt.limits.toml", "signoff/tufa_crt.common.toml", "signoff/tufa_crt.bumps.toml"]
design = "build/sources/release-1.3/design.json"
patience = 3

[files]
synth = "build/eco/waited/flow/synth/tufa_crt.v"
def = "build/eco/waited/flow/final.def"
gds = "build/eco/waited/flow/final.gds"

[[allow]]
what = "constant_output"
names = [
    "gnt_data[55]", "gnt_data[56]", "gnt_data[57]", "gnt_data[58]", "gnt_data[59]", "gnt_data[60]",
    "gnt_data[61]", "gnt_data[62]", "gnt_data[63]"
]
reason = "reserved grant bits, zero by the interface specification"

# The change keeps every cell, its place and the fill, the pins and the outline of the start,
# and rewires only spare cells and the nets that reach them. The spare flops it uses become
# sinks of the clock tree, whose cells and places stay as they were.
[frozen]
start = "build/base/flow/final.def"
keep = ["base_layers", "pins", "outline", "clock_tree"]
except = ["spare_*"]
reason = "a metal-only change on the base layers of release 1.2.1; the spare flops that it uses join clock leaves"
