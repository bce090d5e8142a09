# Usage: tclsh flatten_sdc.tcl SDC > FLAT_SDC
# An SDC that sources a neighbour by its own folder breaks once copied alone, so the neighbour
# is read in at that line. Other sources, such as absolute paths, stay as they are.
proc flatten {path} {
  set input [open $path]
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] ([^\]]+)\]\s*$} $line -> name]} {
      puts "# $name, read in here"
      flatten [file join [file dirname $path] $name]
      puts "# end of $name"
    } else {
      puts $line
    }
  }
  close $input
}

flatten [lindex $argv 0]
