# ============================================================================
# pdn.tcl
# Top power grid from the follow-pin rails to M9
# ============================================================================

source [file join [file dirname [info script]] util.tcl]

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# Straps of each net are spread evenly, so every spacing below is half the
# pitch less the width. M5 stays in the center and the channels, because
# the lanes own M1 to M5 under their outline. The M6 straps take about as
# many tracks as the far lanes' buses that cross the near lanes on M6. M8
# and M9 keep a strap of each net under every half bump landing (8 um).
# The center draws about 3.1 W/mm2 (run T4): on the first grid, with M5
# and M7 at twice the pitch below, it dropped 2.70% on VDD and 3.25% on
# VSS against a share of 1.8%. Trial grids on the T4 database put M5 and
# M7 at 2.7 um and the dense table straps below at 1.55% and 1.35%
# (Power Grid of the Sampler, section 9.2). M7 is as wide as the kit's
# width table allows.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 1.230 -pitch 2.70  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.40  -offset 1.350
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.806 -pitch 2.70  -offset 1.350
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.400 -pitch 6.00  -offset 1.500
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.400 -pitch 6.00  -offset 1.500

# Default via arrays on V6 and V8 break the deck's cut spacing (45 nm and
# 57 nm), so those connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Lane grid
# ============================================================================

# The lanes' M5 straps are their supply pins. The core M6 straps cross them.
set lane_master [[lindex [lane_instances] 0] getMaster]
define_pdn_grid -name lane -macro -cells [$lane_master getName] -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_connect -grid lane -layers {M5 M6}

# ============================================================================
# Bucket-table grid
# ============================================================================

# The table macros have M4 rails, and on the first grid each memory's
# current entered through the few core M5 straps that cross them: the four
# memories were the four worst points of both rails (run T4). Over each
# memory the grid has M5 straps of its own at 1.35 um, joined to the M4
# rails below and to the core M6 straps above.
set table_cells [lsort -unique [lmap inst [table_instances] { [$inst getMaster] getName }]]
define_pdn_grid -name table -macro -cells $table_cells -voltage_domains CORE \
  -halo {2 2 2 2}
add_pdn_stripe -grid table -layer M5 -width 0.120 -spacing 0.555 -pitch 1.35 -offset 0.300
add_pdn_connect -grid table -layers {M4 M5}
add_pdn_connect -grid table -layers {M5 M6}
