# ============================================================================
# tree_fanout.tcl    Tree buffers split to the fanout limit
# ============================================================================

# The tree builder's H-tree can give an upper stage more children than the
# Liberty fanout limit of 8, which binds clock nets too: with one
# placement it drove CFAR B's south-east gate tree through two buf_16
# stages of 16 children each. Such a stage is split into copies of itself
# on the same input net, each driving at most 8 of the children, grouped
# along the wider spread of the children and placed at their middle.
# Parents are split in a later pass if the copies take them over the limit.
set tree_fanout_limit 8
set split_count 0
for {set pass 0} {$pass < 3} {incr pass} {
  set split_now 0
  foreach buffer [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$buffer getName]]} continue
    set output [[$buffer findITerm X] getNet]
    if {$output eq "NULL"} continue
    set children {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend children [list $iterm $x $y]
      }
    }
    set count [llength $children]
    if {$count <= $tree_fanout_limit} continue

    set xs [lmap child $children {lindex $child 1}]
    set ys [lmap child $children {lindex $child 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set children [lsort -integer -index $wide $children]
    set groups [expr {($count + $tree_fanout_limit - 1) / $tree_fanout_limit}]
    set size   [expr {($count + $groups - 1) / $groups}]
    set input  [[$buffer findITerm A] getNet]

    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $children [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
      set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
      if {$group == 0} {
        $buffer setLocation $x $y
        continue
      }
      set name "clkbuf_split_${split_count}_[$buffer getName]"
      set copy [odb::dbInst_create [ord::get_db_block] [$buffer getMaster] $name]
      set net  [odb::dbNet_create [ord::get_db_block] ${name}_net]
      $net setSigType CLOCK
      [$copy findITerm A] connect $input
      [$copy findITerm X] connect $net
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr split_count
    }
    incr split_now
  }
  if {!$split_now} break
}
global_connect
utl::info FLW 958 "post_cts: $split_count tree buffer copies for the fanout limit"
