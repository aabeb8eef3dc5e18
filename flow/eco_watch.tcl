# router watchdog
# Runs the ECO session, copies its output, and stops it once the detailed router reports more markers than
# the limit, so that a flood fails the stage in the first pass instead of after hours.
fconfigure stdout -buffering line
set limit [lindex $argv 0]
set command [lrange $argv 1 end]
set channel [open |[concat $command {2>@1}] r]
set markers 0
while {[gets $channel line] >= 0} {
  puts $line
  if {[regexp {Completing [0-9]+% with ([0-9]+) violations} $line -> count]
      || [regexp {Number of violations = ([0-9]+)} $line -> count]} {
    set markers $count
    if {$count > $limit} {
      break
    }
  }
}

if {$markers > $limit} {
  puts "watchdog: detailed route stopped at $markers markers, over the limit of $limit"
  foreach process [pid $channel] {
    catch {exec kill -KILL $process}
  }
  catch {close $channel}
  exit 1
}
if {[catch {close $channel} message options]} {
  set code [dict get $options -errorcode]
  puts "watchdog: the ECO session failed ($code)"
  exit [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : 1}]
}
