# Layout draw of placement seed 2 (make signoff PLACEMENT_SEED=2), with its figures recorded under its own name
include = ["signoff/debayer_engine.toml"]
