# The one-lane product's configuration with the kit's density rules on, run
# with --only drc on the filled GDS, in its own output folder, as the
# two-lane block's density configuration is. Its sign-off is
# signoff/hussar_feq_2k.toml, without these rules, on the same GDS.
include = ["signoff/hussar_feq_2k.toml"]
name = "hussar_feq_2k_density"

[decks]
density = true
extra_rules = false
