# Unit test of the ECO stages' readers of a detailed router's violation report: escaped net names keep their
# backslashes, supply nets are left out of the signal nets, and a violation against a supply gives its place.
# Run with tclsh from the repository's root; it exits 1 on the first wrong answer.

source flow/eco_procs.tcl

set report [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] report_parsers_[pid].rpt]
set file [open $report w]
puts $file {violation type: Metal Spacing
	srcs: net:row\[0\].unit.sum\[8\] net:VSS
	bbox = (293.3190, 7.0030) - (293.3280, 7.0370) on Layer M3
violation type: Short
	srcs: net:_03434_  net:load.fetch\[57\]
	bbox = (10.0000, 20.0000) - (10.5000, 20.0720) on Layer M2}
close $file

set failures 0
proc expect {what got wanted} {
  if {$got ne $wanted} {
    puts "report_parsers: $what gave {$got}, not {$wanted}"
    incr ::failures
  }
}

set nets [report_nets $report]
expect "report_nets count" [llength $nets] 3
expect "report_nets first" [lindex $nets 0] {row\[0\].unit.sum\[8\]}
expect "report_nets last" [lindex $nets end] {load.fetch\[57\]}
expect "report_nets supplies" [expr {"VSS" in $nets}] 0
expect "supply_markers" [supply_markers $report] {{293.3190 7.0030 293.3280 7.0370}}
file delete $report

if {$failures} {
  puts "report_parsers: $failures wrong answers"
  exit 1
}
puts "report_parsers: violation report readers pass"
