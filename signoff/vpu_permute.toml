# Permute partition (u_permute)
include = ["signoff/vpu_permute.limits.toml", "signoff/vpu_permute.common.toml"]
design = "designs/vpu_permute.json"

[files]
synth = "build/synth/vpu_permute/vpu_permute.v"
def = "build/vpu_permute/final.def"
gds = "build/vpu_permute/final.gds"
