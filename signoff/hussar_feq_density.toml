# The speed grade's configuration with the kit's density rules on, run with
# --only drc on the filled GDS, in its own output folder. It reads the
# global minimums, which are the chip's to meet over its whole area, and
# the windows of 800 um, which the block must meet inside its outline since
# the chip's fill leaves a hard macro alone. The block's sign-off is
# signoff/hussar_feq_111.toml and signoff/hussar_feq.toml, without these
# rules, on the same GDS.
include = ["signoff/hussar_feq_111.toml"]
name = "hussar_feq_density"

[decks]
density = true
# The block's sign-off runs the kit's extra rules on the same GDS; this run
# reads the density rules, and leaves the extra ones out as a release does.
extra_rules = false
