include = ["signoff/aisne_mc.toml"]
name = "aisne_mc"

# A whole run of the top. Its SDC audit searches from each of the 10,915
# port bits in turn, at 37 to 46 bits a minute on one core in run
# top-signoff-2, or four to five hours, so every time-out is raised eight
# times. The runs in CI read signoff/aisne_mc.toml, whose mutant proofs
# would otherwise run for hours.
patience = 8
