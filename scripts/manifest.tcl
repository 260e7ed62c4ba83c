lassign $argv folder release
if {$folder eq "" || ![file isdirectory $folder] || $release eq ""} {
  puts stderr "usage: manifest.tcl HANDOFF_FOLDER RELEASE"
  exit 1
}

if {[catch {exec git rev-parse HEAD} commit]} {
  puts stderr "no commit: $commit"
  exit 1
}
set changed [llength [split [string trim [exec git status --porcelain --untracked-files=no]] \n]]
if {$changed} {
  set state "with $changed uncommitted changes in the working tree"
} else {
  set state "from a clean working tree"
}

proc files {folder} {
  set found {}
  foreach path [lsort [glob -nocomplain -directory $folder *]] {
    if {[file isdirectory $path]} {
      lappend found {*}[files $path]
    } else {
      lappend found $path
    }
  }
  return $found
}

puts "Hand-off views of $release."
puts "Built from commit $commit, $state."
puts ""
puts [format "%14s  %s" bytes file]
set start [expr {[string length $folder] + 1}]
foreach path [files $folder] {
  set name [string range $path $start end]
  if {$name eq "MANIFEST.txt"} continue
  puts [format "%14d  %s" [file size $path] $name]
}
