# apply_swaps.tcl    Connects the input pins listed by find_swaps.py as
# they are listed, and writes the database
#   DB=cts.odb SWAPS=swaps.txt OUT=cts_swapped.odb openroad -exit -no_init apply_swaps.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set file [open $::env(SWAPS)]
set count 0
foreach line [split [string trim [read $file]] "\n"] {
  lassign [split $line "\t"] name connections
  set inst [$block findInst $name]
  set pairs {}
  foreach connection [split $connections " "] {
    regexp {^([^=]+)=(.*)$} $connection -> pin net_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "no net $net_name" }
    lappend pairs [$inst findITerm $pin] $net
  }
  foreach {iterm net} $pairs { $iterm disconnect }
  foreach {iterm net} $pairs { $iterm connect $net }
  incr count
}
close $file
puts "apply_swaps: $count gates"
write_db $::env(OUT)
exit
