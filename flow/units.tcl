# Unit instances of the design hierarchy, path and module a line, from the canonical RTLIL that
# synthesis writes before it flattens. Usage: tclsh flow/units.tcl RTLIL TOP OUTPUT

lassign $argv rtlil top output

# Instances of the project's own modules, per parent module
set file [open $rtlil]
set module ""
array set children {}
while {[gets $file line] >= 0} {
  if {[regexp {^module \\(\S+)$} $line -> module]} {
    set children($module) {}
  } elseif {[regexp {^  cell \\(cfe_\w+)(\$\S+)? \\(\S+)$} $line -> type suffix name]} {
    lappend children($module) [list $name $type [string range $suffix 1 end]]
  }
}
close $file
if {![info exists children($top)]} {
  puts stderr "no module $top in $rtlil"
  exit 1
}

# Each parameterized copy is a module named after its type and path
proc walk {module path output} {
  global children
  foreach child $children($module) {
    lassign $child name type specialized
    set full [expr {$path eq "" ? $name : "$path.$name"}]
    puts $output "$full $type"
    set definition [expr {$specialized eq "" ? $type : "$type\$$specialized"}]
    if {![info exists children($definition)]} {
      puts stderr "no module $definition for $full"
      exit 1
    }
    walk $definition $full $output
  }
}

set out [open $output w]
walk $top "" $out
close $out
