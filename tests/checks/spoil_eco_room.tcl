# ============================================================================
# spoil_eco_room.tcl
# Writes a placed slice with no free site left
# ============================================================================

set odb $::env(ODB)
set out $::env(OUT)

read_db $odb

# Tap cells of each threshold flavour are not filler, so every gap that
# they fill counts as used. Gaps of an odd site count keep one filler.
filler_placement {TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}

write_db $out/full_window.odb
