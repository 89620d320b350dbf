source flow/settings.tcl
set_thread_count $::env(THREADS)
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
  error "CORNER must be SS, TT or FF, not '$corner'"
}
set views $results/views
file mkdir $views

# one corner per session, so that no view takes another corner's delays
foreach vt $vt_names {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
# the SRAM macros have a typical view only, which serves every corner
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $results/6_final.odb
set ::clock_tree_built 1

# model constraints: the port driver would be counted into every arc of the model, so it is left out
# one model serves both grades, because the 1.485 GHz constraints differ from these only in the core period,
# on which no arc of the model depends
set in [open $func_sdc]
set lines [split [read $in] \n]
close $in
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
if {[string match *set_driving_cell* [join $kept \n]]} {
  error "$func_sdc sets a driving cell in a form that the model constraints cannot leave out"
}
set model_sdc $results/views_model.func.sdc
set out [open $model_sdc w]
puts $out [join $kept \n]
close $out
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef
report_parasitic_annotation

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
puts "views: $corner model and parasitics in $views"

# standalone constraints of each grade and mode
# each is read in a timer session of its own with this corner alone, as sign-off reads it, because this
# session takes a different reference register from the arrival procedure and would give other numbers
set modes [list func_1600 $func_sdc func $base_func_sdc shift $shift_sdc]
set threads [expr {max(1, $::env(THREADS) / [dict size $modes])}]
set sessions {}
foreach {mode sdc} $modes {
  set standalone $views/$design.$mode.$corner.sdc
  set log $results/logs/views_sdc.$mode.$corner.log
  file delete $standalone
  set command [list env THREADS=$threads CORNER=$corner SDC=$sdc VIEWS=$views STANDALONE=$standalone SLACKS= \
    openroad -no_init -no_splash -exit flow/views_sdc.tcl >& $log]
  lappend sessions [list $mode $standalone $log [open |$command w]]
}
foreach session $sessions {
  lassign $session mode standalone log channel
  if {[catch {close $channel}] || ![file exists $standalone]} {
    error "no standalone $mode constraints at $corner, see $log"
  }
  puts "views: $corner $mode constraints in $standalone"
}
