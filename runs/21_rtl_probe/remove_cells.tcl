# remove_cells.tcl    Takes out the buffers named in CELLS (one per line)
# and joins each one's input and output nets. The net that keeps the
# loads is the output net if only it is named in NETS (the net names of
# the earlier database), else the input net.
#   DB=grt.odb CELLS=new_buffers.txt NETS=cts_nets.txt OUT=grt_less.odb \
#     openroad -exit -no_init remove_cells.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set file [open $::env(NETS)]
set old [dict create]
foreach name [split [read $file] "\n"] { dict set old $name 1 }
close $file
set file [open $::env(CELLS)]
set names [split [string trim [read $file]] "\n"]
close $file
set count 0
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no cell $name" }
  set input  [$inst findITerm A]
  set output [$inst findITerm X]
  set in_net  [$input getNet]
  set out_net [$output getNet]
  $input disconnect
  $output disconnect
  if {[dict exists $old [$out_net getName]] && ![dict exists $old [$in_net getName]]} {
    lassign [list $out_net $in_net] keep drop
  } else {
    lassign [list $in_net $out_net] keep drop
  }
  foreach iterm [$drop getITerms] {
    $iterm disconnect
    $iterm connect $keep
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $drop
  incr count
}
puts "remove_cells: $count cells"
write_db $::env(OUT)
exit
