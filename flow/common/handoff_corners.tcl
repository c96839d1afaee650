# Corner order of the read-back views

# Every clock to output must shorten from the slow corner to the typical and from the typical to the
# fast one. A view written with another corner's cells loaded breaks the order.
set corners $::env(READBACK_CORNERS)
set figures {}
foreach corner $corners {
  set channel [open [string map [list %c $corner] $::env(READBACK_SUMMARY)]]
  while {[gets $channel line] >= 0} {
    set rest [lassign $line level line_corner clock]
    if {$line_corner ne $corner} {
      error "corners: the summary of $corner holds a line of $line_corner"
    }
    if {$clock in {through untimed}} {
      continue
    }
    foreach {name value} $rest {
      if {$name in {output_max output_min}} {
        dict set figures [list $level $clock $name] $corner $value
      }
    }
  }
  close $channel
}
if {[dict size $figures] == 0} {
  error "corners: no clock to output in the summaries"
}

set failed 0
dict for {key values} $figures {
  lassign $key level clock name
  set status PASS
  set previous ""
  foreach corner $corners {
    if {![dict exists $values $corner]} {
      error "corners: $level has no $name on $clock at $corner"
    }
    if {$previous ne "" && [dict get $values $corner] >= [dict get $values $previous]} {
      set status FAIL
    }
    set previous $corner
  }
  if {$status eq "FAIL"} {
    incr failed
  }
  puts "$status corners: $level $clock $name [join [lmap corner $corners { format "%s %s" $corner [dict get $values $corner] }] {, }] ps"
}
exit [expr {$failed > 0}]
