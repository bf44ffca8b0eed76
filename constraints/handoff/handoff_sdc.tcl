# Writes a mode's hand-off SDC: the mode file as sign-off reads it, with the port
# budgets counted from numbers instead of the sign-off helper. Sourced by
# flow/views.tcl in a session that has read the mode file with the tree built.

namespace eval handoff_sdc {}
namespace eval handoff_sdc::vars {}

# Complete Tcl commands of a text, with comments and blank lines, as {kind text}.
proc handoff_sdc::split_commands {text} {
  set items {}
  set pending ""
  foreach line [split $text "\n"] {
    if {$pending ne ""} {
      append pending "\n" $line
      if {[info complete $pending]} {
        lappend items [list command $pending]
        set pending ""
      }
      continue
    }
    set trimmed [string trim $line]
    if {$trimmed eq ""} {
      lappend items [list blank ""]
    } elseif {[string index $trimmed 0] eq "#"} {
      lappend items [list comment $trimmed]
    } elseif {[info complete $trimmed]} {
      lappend items [list command $trimmed]
    } else {
      set pending $trimmed
    }
  }
  if {$pending ne ""} {
    error "handoff_sdc: unfinished command at the end: [lindex [split $pending \n] 0]"
  }
  return $items
}

# Sign-off reads the mode files with none of the flow's RRE_ variables set.
proc handoff_sdc::signoff_condition {condition} {
  if {![regexp {::env\(} $condition] || [regexp {\[(?!info exists)} $condition]} {
    error "handoff_sdc: condition depends on more than the environment: $condition"
  }
  set child [interp create]
  $child eval {array set ::signoff_env {}}
  set value [$child eval [list expr [string map {::env( ::signoff_env(} $condition]]]
  interp delete $child
  return $value
}

proc handoff_sdc::is_heading {comment} {
  regexp {^#\s+[A-Z0-9][A-Z0-9 ,./-]*$} $comment
}

# The budget lines of a resolved clock variable, with its arrivals added in. OpenSTA
# launches a referenced input at the register's late arrival for setup and its early
# one for hold, and captures a referenced output at the late one for setup and the
# early one for hold, so each budget takes the arrival of its own side.
proc handoff_sdc::resolve_delay {command resolved} {
  if {![regexp {^(set_input_delay|set_output_delay)\s} $command -> verb]} {
    return $command
  }
  if {![regexp {\{\*\}\$([A-Za-z_]+)} $command -> variable] || ![dict exists $resolved $variable]} {
    return $command
  }
  set edges 0
  set out ""
  set rest $command
  while {[regexp -indices {\s-(max|min)\s+(\[[^\]]*\]|\S+)} $rest match side value]} {
    set side [string range $rest {*}$side]
    set text [string range $rest {*}$value]
    set sign [expr {$verb eq "set_input_delay" ? "+" : "-"}]
    set offset [expr {$side eq "max" ? "$sign \$${variable}_late" : "$sign \$${variable}_early"}]
    if {[regexp {^\[expr \{(.*)\}\]$} $text -> inner]} {
      set text $inner
    }
    append out [string range $rest 0 [lindex $match 0]] "-$side \[expr {$text $offset}\]"
    set rest [string range $rest [expr {[lindex $match 1] + 1}] end]
    incr edges
  }
  if {!$edges} {
    error "handoff_sdc: a budget without -max or -min: $command"
  }
  return "$out$rest"
}

# Items of a text, flattened: env conditions settled as sign-off sees them, the helper
# left out and each reference-pin clock replaced by its arrivals.
proc handoff_sdc::flatten {text arrivals corner} {
  set items [split_commands $text]
  set out {}
  foreach item $items {
    lassign $item kind line
    if {$kind ne "command"} {
      lappend out $item
      continue
    }
    if {[regexp {^if\s} $line]} {
      if {[llength $line] != 3} {
        error "handoff_sdc: only a plain if is settled here: [lindex [split $line \n] 0]"
      }
      # The comment above a settled condition explains the condition, so it goes too.
      while {[llength $out] && [lindex $out end 0] eq "comment" && ![is_heading [lindex $out end 1]]} {
        set out [lrange $out 0 end-1]
      }
      if {[signoff_condition [lindex $line 1]]} {
        set body [string trim [lindex $line 2] "\n"]
        lappend out {*}[flatten [dedent $body] $arrivals $corner]
      }
      continue
    }
    if {$line eq "source /opt/signoff/sdc.tcl"} {
      continue
    }
    if {[regexp {^set\s+([A-Za-z_]+)\s+\[at_mean_arrival\s+([A-Za-z_]+)\]$} $line -> variable clock]} {
      if {![dict exists $arrivals $clock]} {
        error "handoff_sdc: no arrival for $clock"
      }
      lassign [dict get $arrivals $clock] pin early late
      lappend out [list comment "# $clock from its mean arrival at $corner, the register pin $pin (early, late)"]
      lappend out [list command "set $variable {-clock $clock}"]
      lappend out [list command [format "set %s_early %.3f" $variable $early]]
      lappend out [list command [format "set %s_late %.3f" $variable $late]]
      dict set ::handoff_sdc::resolved $variable $clock
      namespace eval ::handoff_sdc::vars [list set $variable [list -clock $clock]]
      continue
    }
    if {[regexp {^set\s} $line]} {
      namespace eval ::handoff_sdc::vars $line
    }
    if {[regexp {^set_output_delay\s.*\{\*\}\$([A-Za-z_]+)} $line -> variable] && [dict exists $::handoff_sdc::resolved $variable]} {
      foreach port [lindex [words $line] end] {
        dict set ::handoff_sdc::output_variable [get_full_name $port] $variable
      }
    }
    if {[regexp {^set_max_delay\s.*-ignore_clock_latency\s.*-to\s+\[get_ports} $line]} {
      set line [resolve_port_bound $line]
      lappend out [list comment "# The arrival taken out of the ports' output budget comes off the bound too."]
    }
    lappend out [list command [resolve_delay $line $::handoff_sdc::resolved]]
  }
  return $out
}

# The words of an SDC command as the session substitutes them, in the namespace where
# the file's own variables stand.
proc handoff_sdc::words {command} {
  set verb [lindex [regexp -inline {^\S+} $command] 0]
  namespace eval ::handoff_sdc::vars [list proc ::handoff_sdc::capture args {return $args}]
  return [namespace eval ::handoff_sdc::vars "::handoff_sdc::capture[string range $command [string length $verb] end]"]
}

# A bound that ignores clock latency and ends at output ports is met against their
# output delay as written, so the arrival taken out of that delay is taken out of the
# bound too.
proc handoff_sdc::resolve_port_bound {command} {
  set arguments [words $command]
  set ports [lindex $arguments [lsearch -exact $arguments -to]+1]
  set variables [lsort -unique [lmap port $ports {
    set name [get_full_name $port]
    expr {[dict exists $::handoff_sdc::output_variable $name] ? [dict get $::handoff_sdc::output_variable $name] : "none"}
  }]]
  if {[llength $variables] != 1 || $variables eq "none"} {
    error "handoff_sdc: a bound to ports without one resolved output budget: $command"
  }
  if {![regexp -indices {\s-ignore_clock_latency\s+(\[expr \{[^\}]*\}\]|\S+)} $command -> value]} {
    error "handoff_sdc: no bound in $command"
  }
  set text [string range $command {*}$value]
  if {[regexp {^\[expr \{(.*)\}\]$} $text -> inner]} {
    set text $inner
  }
  return "[string range $command 0 [lindex $value 0]-1]\[expr {$text - \$${variables}_late}\][string range $command [lindex $value 1]+1 end]"
}

proc handoff_sdc::dedent {text} {
  set lines [split $text "\n"]
  set indent 1000
  foreach line $lines {
    if {[string trim $line] ne ""} {
      regexp {^ *} $line lead
      set indent [expr {min($indent, [string length $lead])}]
    }
  }
  return [join [lmap line $lines {string range $line $indent end}] "\n"]
}

# OpenSTA passes no clock edge through the kit's ICG while its test enable is held
# constant, so a mode that holds test_mode at 1 leaves every register behind a clock
# gate untimed, which sign-off times. Such a mode leaves test_mode free and starts no
# path at it. The reset bypass muxes then time both legs, which is the safe side.
proc handoff_sdc::test_mode_free {text} {
  set held "set_case_analysis 1 \[get_ports test_mode\]"
  set free "# Scan shift: test_mode is held at 1 by the tester. It is left free here, since\n"
  append free "# OpenSTA passes no clock through a clock gate whose test enable is constant, and\n"
  append free "# no path starts at it.\n"
  append free "set_false_path -from \[get_ports test_mode\]"
  set lines [split $text "\n"]
  set at [lsearch -exact $lines $held]
  if {$at < 0} {
    return $text
  }
  set first $at
  while {$first > 0 && [string match "# *" [lindex $lines $first-1]] && ![is_heading [lindex $lines $first-1]]} {
    incr first -1
  }
  return [join [lreplace $lines $first $at $free] "\n"]
}

# Usage: handoff_sdc::write SOURCE DEST CORNER ARRIVALS, with ARRIVALS a dict of
# clock -> {reference_pin early_ps late_ps}.
proc handoff_sdc::write {source dest corner arrivals} {
  set ::handoff_sdc::resolved {}
  set ::handoff_sdc::output_variable {}
  namespace delete ::handoff_sdc::vars
  namespace eval ::handoff_sdc::vars {}
  set channel [open $source r]
  set text [read $channel]
  close $channel

  # The file's own opening notes speak of the flow, so only its units line stays.
  set lines [split $text "\n"]
  set units {}
  while {[llength $lines] && [string match "#*" [lindex $lines 0]]} {
    if {[string match "# Units*" [lindex $lines 0]]} {
      lappend units [list comment [lindex $lines 0]]
    }
    set lines [lrange $lines 1 end]
  }
  set items [flatten [join $lines "\n"] $arrivals $corner]

  # Headings left with nothing under them go.
  set kept {}
  for {set index 0} {$index < [llength $items]} {incr index} {
    set item [lindex $items $index]
    if {[lindex $item 0] eq "comment" && [is_heading [lindex $item 1]]} {
      set next $index
      while {[incr next] < [llength $items] && [lindex $items $next 0] eq "blank"} {}
      if {$next >= [llength $items] || ([lindex $items $next 0] eq "comment" && [is_heading [lindex $items $next 1]])} {
        continue
      }
    }
    lappend kept $item
  }

  set body {}
  set previous blank
  foreach item $kept {
    if {[lindex $item 0] eq "blank" && $previous eq "blank"} {
      continue
    }
    set previous [lindex $item 0]
    lappend body [lindex $item 1]
  }
  while {[llength $body] && [lindex $body end] eq ""} {
    set body [lrange $body 0 end-1]
  }
  set text [test_mode_free [join $body "\n"]]
  foreach word {at_mean_arrival mean_clock_arrival reference_pin ::env source} {
    if {[string first $word $text] >= 0} {
      error "handoff_sdc: $word is left in the hand-off SDC"
    }
  }

  set channel [open $dest w]
  puts $channel "# Generated by make handoff from $source for the $corner corner. Do not edit."
  foreach item $units {
    puts $channel [lindex $item 1]
  }
  puts $channel ""
  puts $channel $text
  puts $channel ""
  puts $channel "# CLOCK TREE"
  puts $channel "# The budgets above count from the built tree."
  puts $channel "set_propagated_clock \[all_clocks\]"
  close $channel
}
