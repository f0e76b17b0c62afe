# The core-side inputs of the fe_res_data[0] and fe_res_data[1] pads are
# exchanged, so chain 0 leaves at bit 1. The pinout must refuse the database.
set block [ord::get_db_block]

proc pad_input {port} {
  foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
    if {[string match sg13g2_IOPadOut* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] findITerm c2p]
    }
  }
  error "no output pad on $port"
}

set first [pad_input {fe_res_data[0]}]
set second [pad_input {fe_res_data[1]}]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
