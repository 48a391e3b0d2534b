# Sign-off configuration of the exchange tile
include = "signoff/xeq_tile.limits.toml"
design = "designs/xeq_tile.json"

[files]
synth = "build/xeq_tile/synth/xeq_tile.v"
odb = "build/xeq_tile/final/xeq_tile.odb"
gds = "build/xeq_tile/final/xeq_tile.gds"
