# Trial rewiring in the descriptor decoder

# Pins that change nets, as instance, pin and the net they join
set moves {
  _05880_ A3 _00791_   _05880_ A2 _00791_   _05880_ B3 _00790_   _05880_ B2 _00790_
  _05883_ A3 _00795_   _05883_ A2 _00795_   _05883_ B3 _00794_   _05883_ B2 _00794_
  _05871_ A3 _00803_   _05871_ A2 _00803_   _05871_ B3 _00802_   _05871_ B2 _00802_
  _05876_ A3 _00817_   _05876_ A2 _00817_   _05876_ C2 _00814_
  _06198_ A _00797_    _06202_ A _00795_
}

set block [ord::get_db_block]
set ::eco_touched_nets {}

foreach {inst_name pin_name net_name} $moves {
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "trial edit: $inst_name or $net_name is not in the design"
  }
  set iterm [$inst findITerm $pin_name]
  set old_net [$iterm getNet]

  # Move the pin, and record both nets
  $iterm disconnect
  $iterm connect $net
  foreach touched [list [$old_net getName] $net_name] {
    if {$touched ni $::eco_touched_nets} {
      lappend ::eco_touched_nets $touched
    }
  }
  puts "trial edit: $inst_name/$pin_name [$old_net getName] -> $net_name"
}
