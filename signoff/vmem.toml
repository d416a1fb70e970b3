# Vector memory sign-off

include = ["signoff/vmem.limits.toml", "signoff/vmem_common.toml"]
design = "design.json"

[files]
synth = "build/synth/vmem.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
