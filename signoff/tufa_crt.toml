# Sign-off configuration of tufa_crt from this tree's RTL: the locked limits, and what follows the
# implementation
include = ["signoff/tufa_crt.limits.toml", "signoff/tufa_crt.common.toml", "signoff/tufa_crt.bumps.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/tufa_crt.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[allow]]
what = "constant_output"
names = [
    "gnt_data[55]", "gnt_data[56]", "gnt_data[57]", "gnt_data[58]", "gnt_data[59]", "gnt_data[60]",
    "gnt_data[61]", "gnt_data[62]", "gnt_data[63]"
]
reason = "reserved grant bits, zero by the interface specification"

# The spare cells need no allowance: their outputs are open, which no check counts, and their
# inputs are on their groups' tie cells, so no input and no net of theirs is undriven.
