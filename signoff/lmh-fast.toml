include = ["signoff/lmh-fast.limits.toml", "signoff/lmh.feed.toml", "signoff/lmh-fast.common.toml"]
name = "lmh-$variant"
design = "build/lmh-fast/design.json"

[vars]
variant = "fast"

[files]
synth = "build/lmh-fast/1_synth.v"
odb = "build/lmh-fast/9_closure.odb"
gds = "build/lmh-fast/9_closure.gds"
