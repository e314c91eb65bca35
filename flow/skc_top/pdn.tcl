# =============================================================================
# pdn.tcl  Top power grid with the M8 and M9 mesh
# =============================================================================

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Die grid
# -----------------------------------------------------------------------------
# The rails and M6 match the partition's own grid. The first M5 strap stands
# 1.35 um from the west edge: at 0.3 um (T3) its via stacks from the rails
# met the router's access to the west pins on M4. Each strap's stacks also
# take M4 tracks in their gcell column, and at 2.7 um a strap fell at
# x = 305.1 um, the centre region's west side, where all the west key-set
# buses enter it, and global routing overflowed there (trial on T3's views).
# At 1.35 um the straps stand at 303.75 and 309.15 um, clear of that spot.
# M7 carries the top's vertical signals in the channels and the spine, so
# its straps there stay 10.8 um apart. Over the copies the copies' own grid
# puts M7 closer. M8 and M9 carry no signals and form a dense mesh under the
# bumps.
define_pdn_grid -name top -voltage_domains CORE

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 1.35
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 1.1   -pitch 5.4  -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 1.1   -pitch 5.4  -offset 1.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default via arrays between M6 and M7, and between M8 and M9, break the
# cut spacing of the deck, so both get an explicit cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Partition copies
# -----------------------------------------------------------------------------
# The copies' supply pins are their M6 straps. Over a copy the die's M7 is
# replaced by straps of each net every 2.7 um, counted from the copy's edge.
# The drop check puts each copy's current where its pins cross the copy's
# centre line, and at the die's 10.8 um pitch that current ran up to 5.4 um
# along the 0.288 um pins to the nearest strap, about half of T5's drop.
# M7 is no wider than 0.544 um (width table), and the top routes few signals
# over the copies (7 tracks in T5), so the straps may take half of them.
# The first strap stands 1.35 um in, because at 0.675 um it reached the open
# strip along the copy's edge and made partial vias to the die's M6 there.
define_pdn_grid -name part -macro -cells skc_part -voltage_domains CORE
add_pdn_stripe  -grid part -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 1.35
add_pdn_connect -grid part -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid part -layers {M7 M8}
