# list_masters.tcl    One line per instance: name and master
#   DB=stage.odb OUT=masters.txt openroad -exit -no_init list_masters.tcl
read_db $::env(DB)
set out [open $::env(OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $out "[$inst getName] [[$inst getMaster] getName]"
}
close $out
exit
