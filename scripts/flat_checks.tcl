# Several flat checks in one session of one corner, to read the design once
# Usage: FLAT_CHECKS="flat_timing phy_table clock_tree" and the environment of flat_open.tcl,
#        sta -no_init -exit scripts/flat_checks.tcl

set flat_session 1
set flat_check flat_checks
set flat_failed 0
source [file dirname [info script]]/flat_open.tcl
foreach script $::env(FLAT_CHECKS) {
  source [file dirname [info script]]/$script.tcl
}
exit $flat_failed
