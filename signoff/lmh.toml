include = ["signoff/lmh.limits.toml", "signoff/lmh.feed.toml", "signoff/lmh.common.toml"]
name = "lmh-$variant"
design = "design.json"

[vars]
variant = "base"

[files]
synth = "build/lmh/1_synth.v"
odb = "build/lmh/8_final.odb"
gds = "build/lmh/8_final.gds"
