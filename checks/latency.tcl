# Request-to-probe latency

set log [lindex $argv 0]
set limits {req_to_probe_cycles 10 slice_req_to_probe_cycles 6}
puts "latency: reading $log"
if {$log eq "" || ![file readable $log]} {
  puts "latency: FAIL, no bench log at '$log'"
  exit 1
}
set file [open $log]
set lines [split [read $file] "\n"]
close $file

# Collect the figures and the bench verdict
# A figure is taken only from a passing run, so a failed run with a good figure still fails.
set figures {}
set problems {}
set verdict ""
foreach line $lines {
  if {[string match "BENCH *" $line]} {
    set verdict $line
  }
  if {![regexp {^FIGURE (\S+)(.*)$} $line -> name value]} {
    continue
  }
  if {![dict exists $limits $name]} {
    continue
  }
  if {![regexp {^ ([0-9]+)$} $value -> cycles]} {
    lappend problems "unreadable line '$line'"
    continue
  }
  dict lappend figures $name $cycles
}
if {$verdict ne "BENCH PASS"} {
  lappend problems "the run did not pass ('$verdict')"
}

# Hold each figure to its limit
set summary {}
dict for {name limit} $limits {
  if {![dict exists $figures $name]} {
    lappend problems "no FIGURE $name"
    lappend summary "$name missing (limit $limit)"
    continue
  }
  set worst [tcl::mathfunc::max {*}[dict get $figures $name]]
  puts "latency: $name $worst cycles, limit $limit"
  lappend summary "$name $worst (limit $limit)"
  if {$worst > $limit} {
    lappend problems "$name $worst cycles over the limit of $limit"
  }
}
set summary [join $summary ", "]

# Give the verdict
if {[llength $problems] > 0} {
  foreach problem $problems {
    puts "latency: $problem"
  }
  puts "latency: FAIL $summary"
  exit 1
}
puts "latency: PASS $summary"
