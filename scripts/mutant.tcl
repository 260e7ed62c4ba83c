# copy of an RTL file with a mutation: each text given must occur exactly once and is replaced
# usage: tclsh scripts/mutant.tcl SOURCE COPY TEXT REPLACEMENT ?TEXT REPLACEMENT ...?
lassign $argv source copy
set changes [lrange $argv 2 end]
if {[llength $changes] == 0 || [llength $changes] % 2} {
  puts stderr "mutant: give the source, the copy and pairs of text and replacement"
  exit 1
}

set file [open $source]
set text [read $file]
close $file

foreach {old new} $changes {
  set count [regexp -all -- "***=$old" $text]
  if {$count != 1} {
    puts stderr "mutant: '$old' occurs $count times in $source, once expected"
    exit 1
  }
  set text [string map [list $old $new] $text]
}

file mkdir [file dirname $copy]
set file [open $copy w]
puts -nonewline $file $text
close $file
