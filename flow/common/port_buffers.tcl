# ==============================================================
# port_buffers.tcl
# A held buffer on every signal port net
# ==============================================================

# Timing-driven placement can take out the buffer that buffer_ports put
# on a port net, and sign-off wants a buffer between every port and the
# logic (top_r45 lost the one of m_results_tready). An input port whose
# net reaches anything but one buffer gets a new one, and every buffer on
# a port net is held so that repair keeps it.
set block       [ord::get_db_block]
set port_buffer BUFx3_ASAP7_75t_SL
set added       0

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $name in {clk lite_clk tck}} {
    continue
  }
  set pins [$net getITerms]
  if {[llength $pins] == 1} {
    set master [[[lindex $pins 0] getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      continue
    }
  }
  set label [string map {[ _ ] {}} $name]
  insert_buffer -net [$net getName] -buffer_cell $port_buffer \
    -buffer_name port_buffer_$label -net_name port_net_$label
  incr added
}
puts "port buffers added: $added"

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}
