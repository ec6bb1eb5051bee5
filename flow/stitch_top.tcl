# The lane's stitching serves the top, except that the top's own chains take the scan ports after
# the lanes' ones. The lane's script is run with its first chain index moved there.
set channel [open flow/stitch.tcl]
set script [read $channel]
close $channel
set count [regsub -all -line {^set index 0$} $script "set index $::env(SCAN_FIRST_PORT)" script]
if {$count != 1} {
  error "flow/stitch.tcl sets its first chain index $count times, not once"
}
eval $script
