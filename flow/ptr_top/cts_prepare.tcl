# clock wires
# The tree is routed on M5 and above, so it is priced by M5 and not by the platform's
# 51 ohm/um estimate.
set_wire_rc -clock -layer M5

# memories off the clock net
# The tree builder would put the ten memories and the eight tiles on one macro tree of
# their own. The memories' clock pins are taken off here and hung on the register tree
# after it is built, so they are clocked with the registers that feed and read them.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni {fakeregfile_128x64 fakeram_256x128}} continue
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getName] ni {clk wclk rclk}} continue
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getName] ne "clk"} {
      utl::error FLW 930 "[$inst getName]/[[$pin getMTerm] getName] is not on clk"
    }
    $pin disconnect
    lappend ::memory_clock_pins $pin
  }
}
utl::info FLW 931 "took [llength $::memory_clock_pins] memory clock pins off the clock net"

# spare flops off the clock net
# Their data input is tied low and their output is open, so they are hung on the nearest
# leaf after the tree is built and do not steer how the tree builder clusters and balances
# the working registers.
set ::spare_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  set pin [$inst findITerm CLK]
  $pin disconnect
  lappend ::spare_clock_pins $pin
}
utl::info FLW 936 "took [llength $::spare_clock_pins] spare flop clock pins off the clock net"

