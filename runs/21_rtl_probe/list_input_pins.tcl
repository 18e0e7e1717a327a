# list_input_pins.tcl    One line per connected input pin of a standard
# cell: instance, pin and net, separated by tabs
#   DB=stage.odb OUT=pins.txt openroad -exit -no_init list_input_pins.tcl
read_db $::env(DB)
set out [open $::env(OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    puts $out "[$inst getName]\t[[$iterm getMTerm] getName]\t[[$iterm getNet] getName]"
  }
}
close $out
exit
