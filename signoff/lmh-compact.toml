include = ["signoff/lmh-compact.limits.toml", "signoff/lmh-compact.feed.toml", "signoff/lmh.common.toml"]
name = "lmh-$variant"
design = "build/lmh-eco/src/design.json"

[vars]
variant = "compact"

[files]
synth = "build/lmh-compact/1_synth.v"
odb = "build/lmh-compact/8_final.odb"
gds = "build/lmh-compact/8_final.gds"
