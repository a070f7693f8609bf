# The resizer appends a number to the names it is given, so the buffer and
# its net are named again, the same in both sessions.
proc sfe_hold_buffer {pin location index} {
  set block [ord::get_db_block]
  set buffer [insert_buffer -buffer_cell $::env(SFE_ECO_HOLD_BUFFER) -load_pins $pin -location $location \
    -buffer_name eco_hold -net_name eco_hold_net]
  set inst [$block findInst [get_full_name $buffer]]
  $inst rename eco_hold$index
  [[$inst findITerm Y] getNet] rename eco_hold_net$index
  return $inst
}
