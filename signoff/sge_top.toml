# Engine top sign-off
include = ["signoff/sge_top.limits.toml", "signoff/sge_top_common.toml"]

[files]
synth = "build/sge_top/synth/sge_top.v"
def = "build/sge_top/final/sge_top.def"
gds = "build/sge_top/final/sge_top.gds"
