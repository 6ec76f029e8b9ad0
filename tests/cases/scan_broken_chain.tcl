# ---------------------------------------------------------------------------
# scan_broken_chain.tcl : five scan chains damaged in the netlist
# ---------------------------------------------------------------------------
# expect: ^chain +3 .* FAIL no shift matches$
# expect: ^chain +5 .* FAIL no shift matches$
# expect: ^chain +9 .* FAIL polarity, expected (inverted|true)$
# expect: ^chain +11 .* FAIL no shift matches$
# expect: ^chain +7 +traced +5[0-9][0-9] +shifted +5[0-9][0-9] .* PASS$
# expect: ^scan flush: FAIL chains 3 5 9 11, [0-9]+ of [0-9]+ scan registers on no chain$
# passes: 12

# The register at POSITION counted from scan_out, through buffers
proc chain_register {block chain position} {
  set net   [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set count 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set inst [$driver getInst]
    if {[string match SDFHx* [[$inst getMaster] getName]]} {
      incr count
      if {$count == $position} {
        return $inst
      }
      set net [[$inst findITerm SI] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
}

set block [ord::get_db_block]

# Chain 5: register 600 cut off its predecessor, which leaves registers 601
# to the chain's end on no chain
[[chain_register $block 5 600] findITerm SI] disconnect

# Chains 3 and 11: crossed at the same depth, so that each output still
# shows a plausible length
set first       [[chain_register $block 3 400] findITerm SI]
set second      [[chain_register $block 11 400] findITerm SI]
set first_net   [$first getNet]
set second_net  [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net

# Chain 9: an inverter ahead of one register
set pin      [[chain_register $block 9 300] findITerm SI]
set source   [$pin getNet]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_L] scan_damage_inverter]
set inverted [odb::dbNet_create $block scan_damage_inverted]
$pin disconnect
[$inverter findITerm A] connect $source
[$inverter findITerm Y] connect $inverted
$pin connect $inverted

# Chain 7: registers 300 and 900 exchange their inputs. Registers 301 to 900
# then shift in a loop of their own, and the chain is 600 shorter but still
# shifts as traced, so only the count of unchained registers shows it.
set near     [[chain_register $block 7 300] findITerm SI]
set far      [[chain_register $block 7 900] findITerm SI]
set near_net [$near getNet]
set far_net  [$far getNet]
$near disconnect
$far disconnect
$near connect $far_net
$far connect $near_net
