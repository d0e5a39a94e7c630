# A Tcl error exits 2, so that a script that cannot run never reads as a failed check.
if {[catch {source $::env(STA_SCRIPT)} error]} {
  puts "ERROR $error"
  exit 2
}
exit 0
