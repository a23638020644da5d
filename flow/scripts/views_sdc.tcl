# Flat constraints of one mode and corner for the hand-off views

foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE TWS_VIEW_SPEF TWS_VIEW_SDC TWS_VIEW_LIBS} {
  if { ![info exists ::env($name)] } {
    utl::error FLW 990 "$name is not set: the views are built by make views."
  }
}
set mode $::env(SIGNOFF_MODE)
set role $::env(SIGNOFF_ROLE)
set sdc $::env(TWS_VIEW_SDC)

# The corner's libraries alone, macros included, so that the reference pins are chosen on its delays
suppress_message STA 1212
foreach lib $::env(TWS_VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(TWS_VIEW_SPEF)

# The mode's constraints as sign-off reads them: clocks propagated, and every port delay counted from the
# register nearest the clock's mean arrival at this corner
set ::clock_tree_built 1
source $::env(TWS_ROOT)/flow/constraints/$mode.sdc

# write_sdc gives no set_units, so the times stay in the Liberty's unit (ps), as in the flow's own files
write_sdc -no_timestamp -digits 6 $sdc

# The file must stand alone in another timer
set channel [open $sdc]
set text [read $channel]
close $channel
foreach word {source {$env} {[info exists}} {
  if { [string first $word $text] >= 0 } {
    utl::error FLW 991 "$sdc still holds '$word'."
  }
}
foreach word {create_clock set_propagated_clock set_timing_derate set_load set_case_analysis -reference_pin
              set_max_delay set_false_path} {
  if { [string first $word $text] < 0 } {
    utl::error FLW 992 "$sdc holds no $word."
  }
}
puts "Constraints of $mode at $::env(SIGNOFF_CORNER): [llength [split $text \n]] lines in $sdc"
