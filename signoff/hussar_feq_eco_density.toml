# The ECO's configuration with the kit's density rules on, run with
# --only drc on the ECO's filled GDS, as signoff/hussar_feq_density.toml
# reads release 1.2's.
include = ["signoff/hussar_feq_eco.toml"]
name = "hussar_feq_eco_density"

[decks]
density = true
# The ECO's sign-off runs the kit's extra rules on the same GDS.
extra_rules = false
