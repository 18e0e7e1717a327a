# list_nets.tcl    One line per net: its name
#   DB=stage.odb OUT=nets.txt openroad -exit -no_init list_nets.tcl
read_db $::env(DB)
set out [open $::env(OUT) w]
foreach net [[ord::get_db_block] getNets] {
  puts $out [$net getName]
}
close $out
exit
