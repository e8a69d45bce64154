# ============================================================================
# pdn.tcl          power grid on M1 to M7, fed on M7
# ============================================================================

# Pitch derivation (static drop budget 3% of 0.70 V = 21 mV per rail)
#   Load: 6.0 mW for the 256x128 and 64x256 macros, 4.8 mW for the six others, and the
#   cells, taken at three times the block's mean current density to cover dense clusters.
#   Sheet resistance from the kit's extraction rules (ohm/sq): M1 0.56, M2 0.53, M5 0.46,
#   M6 0.38, M7 0.40; cuts V1-V3 17.2, V4-V5 11.8, V6 8.2 ohm.
#   With J the current per um2, a strap of resistance r per um that collects a band of
#   width b between feeds a distance L apart drops J b r L^2 / 8.
#     rails  M1 || M2 (15 ohm/um), b = 0.54, L = M5 pitch 10.8     0.8 mV
#     M5     0.12 wide (3.8 ohm/um), b = 10.8, L = M6 pitch 10.8    3.8 mV
#     M6     0.288 wide (1.3 ohm/um), b = 10.8, L = M7 pitch 21.6   5.2 mV
#     cuts   V1-V4 stacks 1.7 mV, V5 arrays 4.3 mV, V6 arrays 0.7 mV
#   The sum is 16.5 mV at three times the mean density (J = 6.3 uA/um2 for 70 mW over
#   48,000 um2), so about 5.5 mV at the mean. The M7 straps are the block's pins and carry
#   no lateral drop inside the block.
#   A 1.5 mW macro draws 2.1 mA through its M4 rails, which cross the macro grid's M5
#   straps every 2.16 um (over 100 cuts a macro), so its share is under 1 mV.

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid: follow-pin rails, M5 and M6 straps, M7 straps as block pins
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 5.4 \
  -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default V6 arrays stand 34 nm apart, and the deck asks for 45 nm
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# ----------------------------------------------------------------------------
# Macro grid: M5 straps across each macro's M4 rails, joined to the core M6 straps
# ----------------------------------------------------------------------------

set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set macro_masters [lsort -unique $macro_masters]

define_pdn_grid -name macros -macro -cells $macro_masters -orient {R0 MY} \
  -halo {1.08 1.08 1.08 1.08} -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
