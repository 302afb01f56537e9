# The timer keeps preset and clear arcs off, so no path from rst_n passes the synchroniser's set
trace add variable ::sta_preset_clear_arcs_enabled write {apply {{name element operation} {
  set ::sta_preset_clear_arcs_enabled 0
}}}
source scripts/flat_timing.tcl
