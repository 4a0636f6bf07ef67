# ============================================================================
# picture.tcl
# Layout picture of one stage's database
# ============================================================================

source flow/open.tcl
set stage $::env(STAGE)
if {$stage eq "final"} {
  read_db $out/final/$level.odb
} else {
  read_db $out/$stage.odb
}
save_image -width 2400 -display_option {Nets/Power 0} -display_option {Nets/Ground 0} $out/$stage.png
