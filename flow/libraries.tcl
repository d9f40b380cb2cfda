# CORNERS
# The FF and SS views disagree on a few XOR and half-adder arcs, so those warnings are muted.
source $::env(PLATFORM_TCL)
suppress_message STA 1111
suppress_message STA 1140
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
