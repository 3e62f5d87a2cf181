#!/usr/bin/env tclsh
# Usage: tclsh scripts/check_no_wide_macro.tcl FILE... (netlist .v/.sv, .def or .gds, each optionally .gz)

set wide_pattern *256x256*

proc read_text {path} {
  set channel [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  set data [read $channel]
  close $channel
  return $data
}

proc kind_of {path} {
  set name [string tolower [file tail $path]]
  regsub {\.gz$} $name {} name
  switch -glob -- $name {
    *.v - *.sv - *.vg { return netlist }
    *.def { return def }
    *.gds - *.gds2 - *.gdsii { return gds }
  }
  return unknown
}

# NETLIST
# Every statement whose first word is not a keyword is an instance, and that
# word is its master.
proc scan_netlist {path} {
  set text [read_text $path]
  regsub -all {/\*.*?\*/} $text { } text
  regsub -all {//[^\n]*} $text { } text
  regsub -all {\(\*.*?\*\)} $text { } text

  # Compiler directives take none, one or the rest of the line as arguments.
  # They are removed with exactly those, since a statement that follows one
  # would otherwise lose its first word, which is the master.
  regsub -all -line {`(define|timescale|line|pragma|begin_keywords|end_keywords)\M.*$} $text { } text
  regsub -all {`(ifdef|ifndef|elsif|undef|include|default_nettype|unconnected_drive)\s+\S+} $text { } text
  regsub -all {`(else|endif|celldefine|endcelldefine|resetall|nounconnected_drive|undefineall)\M} $text { } text
  regsub -all {\mendmodule\M} $text {;} text
  set keywords {module macromodule input output inout wire tri wand wor supply0 supply1
                reg logic assign parameter localparam defparam specify endspecify
                timescale default_nettype celldefine endcelldefine}
  set instances 0
  set found {}
  foreach statement [split $text ";"] {
    set words [regexp -all -inline {\S+} $statement]
    if {![llength $words]} continue
    set first [lindex $words 0]
    if {[string index $first 0] eq "`"} {
      lappend found "unknown directive $first"
      continue
    }
    if {$first eq "module" || $first eq "macromodule"} {
      set name [lindex [split [lindex $words 1] "(#"] 0]
      if {[string match $::wide_pattern $name]} {
        lappend found "defines module $name"
      }
      continue
    }
    if {$first in $keywords} continue
    if {[llength $words] < 2} continue
    incr instances
    set master [string trimleft $first "\\"]
    if {[string match $::wide_pattern $master]} {
      set instance [lindex $words 1]
      if {[string index $instance 0] eq "#"} {
        set instance "(parameterized)"
      }
      lappend found "instance $instance of $master"
    }
  }
  return [list $instances $found]
}

# DEF
proc scan_def {path} {
  set text [read_text $path]
  set start [string first "\nCOMPONENTS " $text]
  set stop [string first "\nEND COMPONENTS" $text]
  if {$start < 0 || $stop < $start} {
    return [list -1 {}]
  }
  set section [string range $text [string first "\n" $text [expr {$start + 1}]] $stop]
  set instances 0
  set found {}
  foreach statement [split $section ";"] {
    set words [regexp -all -inline {\S+} $statement]
    if {[lindex $words 0] ne "-"} continue
    incr instances
    set instance [lindex $words 1]
    set master [string trimleft [lindex $words 2] "\\"]
    if {[string match $::wide_pattern $master]} {
      lappend found "instance $instance of $master"
    }
  }
  return [list $instances $found]
}

# GDS
# Walks the record stream: STRNAME (0x06) names a structure, SNAME (0x12)
# names the structure that an SREF or AREF places.
proc scan_gds {path} {
  set data [read_text $path]
  set size [string length $data]
  set position 0
  set structures 0
  set references 0
  set found {}
  set current ""
  while {$position + 4 <= $size} {
    binary scan $data @${position}Sucu length type
    if {$length < 4 || $position + $length > $size} {
      return [list -1 [list "broken record at byte $position"]]
    }
    if {$type == 0x06 || $type == 0x12} {
      set name [string trimright [string range $data [expr {$position + 4}] [expr {$position + $length - 1}]] "\0"]
      if {$type == 0x06} {
        incr structures
        set current $name
        if {[string match $::wide_pattern $name]} {
          lappend found "defines structure $name"
        }
      } else {
        incr references
        if {[string match $::wide_pattern $name]} {
          lappend found "reference to $name in $current"
        }
      }
    }
    if {$type == 0x04} {
      break
    }
    incr position $length
  }
  if {$type != 0x04} {
    return [list -1 [list "no ENDLIB record"]]
  }
  if {$structures == 0} {
    return [list -1 [list "no structure"]]
  }
  return [list $references $found]
}

if {![llength $argv]} {
  puts stderr "usage: check_no_wide_macro.tcl FILE..."
  exit 2
}

set status 0
foreach path $argv {
  if {![file isfile $path]} {
    puts "FAIL $path: no such file"
    set status 1
    continue
  }
  set kind [kind_of $path]
  if {$kind eq "unknown"} {
    puts "FAIL $path: not a netlist, DEF or GDS by its name"
    set status 1
    continue
  }
  if {[catch {scan_$kind $path} result]} {
    puts "FAIL $path: could not be read ($result)"
    set status 1
    continue
  }
  lassign $result count found
  if {$count < 0} {
    puts "FAIL $path: unreadable $kind ([join $found {, }])"
    set status 1
  } elseif {$count == 0} {
    puts "FAIL $path: no instances found, so nothing was checked"
    set status 1
  } elseif {[llength $found]} {
    foreach line $found {
      puts "FAIL $path: $line"
    }
    set status 1
  } else {
    puts "PASS $path: $count instances, none of a 256x256 macro"
  }
}
exit $status
