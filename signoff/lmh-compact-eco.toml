include = ["signoff/lmh-compact.limits.toml", "signoff/lmh-compact.feed.toml", "signoff/lmh.common.toml"]
name = "lmh-$variant"
design = "build/lmh-compact-eco/src/design.json"

[vars]
variant = "compact-eco"

[files]
synth = "build/lmh-compact-eco/1_synth.v"
odb = "build/lmh-compact-eco/9_eco.odb"
gds = "build/lmh-compact-eco/9_eco.gds"

[frozen]
start = "build/lmh-compact/8_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]

# FAULTS
# The drawn mutants seldom fall in the saturated flag's few lines, so its own faults are planted in the built
# sources, and each must fail the bench.
[[fault]]
name = "saturate_term_unqualified"
build = "sh tests/cases/saturated_fault.sh term_unqualified"
fails = "bench"

[[fault]]
name = "saturate_term_at_limit"
build = "sh tests/cases/saturated_fault.sh term_at_limit"
fails = "bench"

[[fault]]
name = "saturated_kept_by_readout"
build = "sh tests/cases/saturated_fault.sh no_readout_clear"
fails = "bench"

[[fault]]
name = "saturated_kept_by_clear"
build = "sh tests/cases/saturated_fault.sh no_clear_clear"
fails = "bench"

[[fault]]
name = "saturated_kept_by_reset"
build = "sh tests/cases/saturated_fault.sh no_reset"
fails = "bench"

[[fault]]
name = "saturate_bank3_dropped"
build = "sh tests/cases/saturated_fault.sh bank3_dropped"
fails = "bench"
