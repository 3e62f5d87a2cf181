#!/usr/bin/env tclsh
source [lindex $argv 0]
puts [set [lindex $argv 1]]
