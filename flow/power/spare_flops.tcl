# the tree is built, so the spare flip-flops join the other spares as dont_touch
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_flop_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr flops
  }
}
puts "spares: $flops spare flip-flops dont_touch"
