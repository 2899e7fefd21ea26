# Sign-off configuration of tufa_crt8, the eight-bank derivative: the locked limits, and what follows
# the implementation. The design description defines TUFA_CRT8, which names the top tufa_crt8 and
# sets eight banks.
include = ["signoff/tufa_crt8.limits.toml", "signoff/tufa_crt.common.toml", "signoff/tufa_crt8.bumps.toml"]
design = "design8.json"
patience = 3

[files]
synth = "build/flow8/synth/tufa_crt8.v"
def = "build/flow8/final.def"
gds = "build/flow8/final.gds"

[[allow]]
what = "constant_output"
names = [
    "gnt_data[55]", "gnt_data[56]", "gnt_data[57]", "gnt_data[58]", "gnt_data[59]", "gnt_data[60]",
    "gnt_data[61]", "gnt_data[62]", "gnt_data[63]"
]
reason = "reserved grant bits, zero by the interface specification"
