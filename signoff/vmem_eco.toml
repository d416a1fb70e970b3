# Vector memory sign-off, metal-only change of release 1.1

include = ["signoff/vmem_eco.limits.toml", "signoff/vmem_common.toml"]
name = "vmem_eco"
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/vmem.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

# The change starts on release 1.1's filled database as make rebuilds it
[frozen]
start = "build/flow/final.def"
reason = "release 1.2 changes only metal and via layers of release 1.1, with the spare cells"
