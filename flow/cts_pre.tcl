# Clock tree preparation

# Clock wires are estimated on M5, where the tree is routed.
set_wire_rc -clock -layer M5

# Macro clock pins
# The tree builder gives the register files a macro tree of their own that
# arrives well before the flops. Their clock pins are taken off the clock nets
# here and joined to the register tree's leaves once it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 931 "[$inst getName]/$pin has no clock net"
    }
    lappend ::macro_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "Macro clock pins held out of the tree: [llength $::macro_clock_pins]"
