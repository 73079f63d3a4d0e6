include = ["signoff/sic.limits.toml", "signoff/sic_common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/sic/synth.v"
odb = "build/sic/final.odb"
gds = "build/sic/final.gds"

