# set_masters.tcl    Gives each instance named in MASTERS the master on
# its line (name and master, as list_masters.tcl writes them)
#   DB=grt.odb MASTERS=cts_sizes.txt OUT=grt_sized_back.odb openroad -exit -no_init set_masters.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set file [open $::env(MASTERS)]
set count 0
foreach line [split [string trim [read $file]] "\n"] {
  lassign [split $line " "] name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no cell $name" }
  $inst swapMaster [[ord::get_db] findMaster $master]
  incr count
}
close $file
puts "set_masters: $count cells"
write_db $::env(OUT)
exit
