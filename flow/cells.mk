# ============================================================================
# cells.mk          cells barred from synthesis and timing repair
# ============================================================================

# The platform's config.mk overwrites DONT_USE_CELLS, so every ORFS call gets
# this list on its command line. DFFHQx4 has no scan twin, and SDF* and ICG*
# come only from the scan swap and the RTL's clock gates.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
