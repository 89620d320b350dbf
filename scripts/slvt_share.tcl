set_thread_count $::env(THREADS)
read_db $::env(DATABASE)

# the specification's cap; macros, taps and fill are not cells here
set slvt_limit 28.0

set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {!$cells} {
  puts "slvt share: no cells in $::env(DATABASE)"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "slvt share: %d of %d cells, %.1f%% against a limit of %.0f%%" $slvt $cells $share $slvt_limit]
if {$share > $slvt_limit} {
  puts "slvt share: FAIL"
  exit 1
}
puts "slvt share: pass"
