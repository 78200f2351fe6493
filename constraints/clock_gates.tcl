# ============================================================================
# clock_gates.tcl
# Shift mode clocks at the clock gate outputs
# ============================================================================

# OpenSTA passes no clock edge through an ICG cell whose test enable is held
# at 1, which would leave every register behind a gate untimed in shift
# mode. Each gate output gets a generated clock of the clock port that feeds
# the gate, which the open gate passes unchanged. The clock is named gclk_
# and the gate's instance path, less a leading u_gate_ (the tile's regional
# gates give gclk_port0 to gclk_port3 and gclk_cfg).

# Clock port behind a gate's clock pin, through buffers and the gates above
proc gate_clock_port {pin} {
  set start [get_full_name $pin]
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [get_nets -of_objects $pin]
    set port [get_ports -quiet -of_objects $net]
    if {[llength $port]} { return $port }
    set cell [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      set inputs [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    }
    set pin [lindex $inputs 0]
  }
  error "no clock port feeds $start"
}

foreach gate [get_cells * -filter "ref_name =~ ICG*"] {
  set gate_name [regsub {^u_gate_} [file rootname [get_full_name $gate]] {}]
  set clock_port [gate_clock_port [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]]
  create_generated_clock -name gclk_[regsub -all {[^A-Za-z0-9]+} $gate_name _] \
    -source $clock_port -combinational [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
}
