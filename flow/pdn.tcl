# supply pins of the cells and of the memories
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rows on Metal1, fed by north-south TopMetal1 straps that are also the
# block's supply pins. TopMetal2 is left to the chip. Narrow straps at a short
# pitch feed each rail every 37.8 um, which keeps the rails' own drop small
# and blocks fewer Metal2 and Metal4 tracks with via stacks than wide ones.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 37.8 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Each memory's VDD!, VDDARRAY! and VSS! pins run upright on Metal4. East-west
# Metal5 straps cross them and reach the TopMetal1 straps above; a pitch of
# 20 um puts a strap of each net across the 38 um band of VDD! pins at the
# memory's pin edge, whichever way the memory is mirrored. The grid reaches
# 1 um past each memory, so that the core straps run up to it and the rails
# beside the placement halo keep their vias.
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE \
    -grid_over_boundary -halo 1
add_pdn_stripe -grid memories -layer Metal5 -width 3.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
