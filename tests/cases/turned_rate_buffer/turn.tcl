# The east rate buffer is mirrored so that its pins face the block's east edge.
read_db $::env(STAGE_IN)
set east ""
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {$east eq "" || [[$inst getBBox] xMin] > [[$east getBBox] xMin]} { set east $inst }
}
$east setPlacementStatus PLACED
$east setOrient MY
write_db $::env(STAGE_OUT)
