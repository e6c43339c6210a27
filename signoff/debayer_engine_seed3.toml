# Layout draw of placement seed 3 (make signoff PLACEMENT_SEED=3), with its figures recorded under its own name
include = ["signoff/debayer_engine.toml"]
