# Constraints of one mode at one corner with the port budgets resolved into plain SDC

# Commands of a constraint file, with the files that it sources from its own folder inlined
proc sdc_commands { path } {
  set stream [open $path]
  set lines [split [read $stream] "\n"]
  close $stream
  if { [lindex $lines end] eq "" } {
    set lines [lrange $lines 0 end-1]
  }
  set commands {}
  set command ""
  foreach line $lines {
    append command $line "\n"
    if { [string index $line end] eq "\\" || ![info complete $command] } {
      continue
    }
    set command [string trimright $command]
    if { [regexp {^source \[file join \[file dirname \[info script\]\] ([\w.]+)\]$} $command -> name] } {
      lappend commands {*}[sdc_commands [file join [file dirname $path] $name]]
    } else {
      lappend commands $command
    }
    set command ""
  }
  if { [string trim $command] ne "" } {
    error "$path ends inside a command"
  }
  return $commands
}

# The register pin that the helper chose for a clock in this session
proc reference_pin { clock } {
  set labels {}
  foreach key [array names ::clock_arrival::chosen "$clock,*"] {
    lappend labels [string range $key [string length "$clock,"] end]
  }
  set labels [lsort -unique $labels]
  if { [llength $labels] != 1 } {
    error "the helper chose [llength $labels] reference pins for $clock: $labels"
  }
  set pin [lindex $labels 0]
  if { [llength [get_pins -quiet [list $pin]]] != 1 } {
    error "reference pin $pin of $clock does not name exactly one pin"
  }
  return $pin
}

# A command with every variable replaced by its text, in one pass so that inserted names stay as they are
proc expand { command words } {
  set result ""
  set start 0
  while { [regexp -indices -start $start {(\{\*\})?\$(\w+)} $command match expansion name] } {
    set name [string range $command {*}$name]
    if { ![dict exists $words $name] } {
      error "no value for \$$name in: $command"
    }
    append result [string range $command $start [expr { [lindex $match 0] - 1 }]] [dict get $words $name]
    set start [expr { [lindex $match 1] + 1 }]
  }
  append result [string range $command $start end]
  if { [regexp {\[(expr|source|at_mean_arrival|mean_clock_arrival)\M|\$\{} $result] } {
    error "left unresolved: $result"
  }
  return $result
}

if { [catch {
  foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $::env(HANDOFF_TOP)
  read_spef $::env(HANDOFF_SPEF)

  # The helper picks its reference registers only once the tree is built
  set ::clock_tree_built 1
  read_sdc $::env(MODE_SDC)

  # Numbers are evaluated in a plain interpreter, object queries kept as text
  set numbers [interp create]
  set words {}
  set lines {}
  set references {}
  foreach command [sdc_commands $::env(MODE_SDC)] {
    if { $command eq "" } {
      lappend lines blank {}
    } elseif { [string index $command 0] eq "#" } {
      lappend lines comment $command
    } elseif { $command eq "source $::env(SIGNOFF_SDC_HELPER)" } {
      lappend lines command "set_propagated_clock \[all_clocks\]"
    } elseif { [regexp {^source\M} $command] } {
      error "sources a file that is not inlined: $command"
    } elseif { [regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $command -> name clock] } {
      set pin [reference_pin $clock]
      dict set references $clock $pin
      dict set words $name "-clock $clock -reference_pin \[get_pins {$pin}\]"
      lappend lines resolved {}
    } elseif { [regexp {^set (\w+) (\[(get|all)_\w+.*\])$} $command -> name query] } {
      dict set words $name [expand $query $words]
      lappend lines resolved {}
    } elseif { [regexp {^set (\w+) } $command -> name] } {
      $numbers eval $command
      set value [$numbers eval [list set $name]]
      if { ![string is double -strict $value] } {
        error "$name is neither a number nor an object query: $command"
      }
      dict set words $name $value
      lappend lines resolved {}
    } else {
      lappend lines command [expand $command $words]
    }
  }
  if { ![dict size $references] } {
    error "no port budget counts from a reference register"
  }

  # A paragraph whose commands were all resolved away goes with its comments, but for the file's title
  set body {}
  set paragraph {}
  set kinds {}
  foreach { kind text } [concat $lines {blank {}}] {
    if { $kind ne "blank" } {
      lappend kinds $kind
      if { $kind ne "resolved" } {
        lappend paragraph $text
      }
      continue
    }
    if { "resolved" in $kinds && "command" ni $kinds } {
      set paragraph [expr { [llength $body] ? {} : [lrange $paragraph 0 0] }]
    }
    if { [llength $paragraph] } {
      lappend body {*}$paragraph {}
    }
    set paragraph {}
    set kinds {}
  }

  set stream [open $::env(HANDOFF_SDC_OUT) w]
  puts -nonewline $stream [join $body "\n"]
  close $stream
  set stream [open $::env(HANDOFF_SDC_OUT).pins w]
  dict for { clock pin } $references {
    puts $stream "$clock $pin"
  }
  close $stream
} message] } {
  puts "Error: $message"
  exit 1
}
exit 0
