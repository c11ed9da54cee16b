# Inverted clock leaf and an open SRAM clock pin

set block [ord::get_db_block]
set sram {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $queue_master} {
    set sram $inst
    break
  }
}
if {$sram eq {}} {
  error "bad clock tree: no $queue_master in the layout"
}

# swap the leaf buffer of the first SRAM clock pin for an inverter
set leaf_net [[$sram findITerm clk0] getNet]
set buffer {}
foreach iterm [$leaf_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set buffer [$iterm getInst]
  }
}
if {$buffer eq {}} {
  error "bad clock tree: no driver on [$leaf_net getName]"
}
set buffer_name [$buffer getName]
set input_net [[$buffer findITerm A] getNet]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_4] bad_case_inverter]
odb::dbInst_destroy $buffer
[$inverter findITerm A] connect $input_net
[$inverter findITerm Y] connect $leaf_net
puts "bad clock tree: $buffer_name replaced by an inverter on [$leaf_net getName]"

# leave the second SRAM clock pin open
[$sram findITerm clk1] disconnect
puts "bad clock tree: [$sram getName]/clk1 left open"
