# ============================================================================
# open_gates.tcl
# Run-time copy of a sequential Liberty view with unconditional gate arcs
# ============================================================================
#
# The kit's clock gate cells give the arc from CLK to GCLK the condition
# "(ENA) + (!ENA * SE)". With the enable from a register (unknown) and the
# test enable held at 1 in shift, OpenSTA takes that condition as false and
# passes no clock edge through the gate: each gate's generated clock then
# starts without the trunk's latency, and hold between gated and free
# registers reads 300 ps wrong. The arc is unconditional in fact whenever the
# gate is open, and the enable's timing is checked by the gate's own setup and
# hold arcs, so the copy leaves those conditions out.
#
# open_gate_view VIEW FOLDER: writes the copy into FOLDER and returns
# {copy removed}. A view that is compressed, or in which no such condition is
# found, stops the caller.

proc open_gate_view {view folder} {
  if {[file extension $view] ne ".lib"} { error "cannot edit the clock gate conditions of '$view'" }
  set channel [open $view]
  set text [read $channel]
  close $channel
  set removed 0
  set lines {}
  foreach line [split $text \n] {
    if {[regexp {^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$} $line]} {
      incr removed
      continue
    }
    lappend lines $line
  }
  if {!$removed} { error "no clock gate arc condition found in '$view'" }
  file mkdir $folder
  set copy [file join $folder [file tail $view]]
  set channel [open $copy w]
  puts -nonewline $channel [join $lines \n]
  close $channel
  return [list $copy $removed]
}

# open_gate_corners FOLDER: points each corner's *_LIB_FILES at copies of its
# sequential views, before read_liberty.tcl, and returns the conditions left
# out.
proc open_gate_corners {folder} {
  set removed 0
  foreach corner $::env(CORNERS) {
    set key "[string toupper $corner]_LIB_FILES"
    set views {}
    foreach view $::env($key) {
      if {[string match *_SEQ_* [file tail $view]]} {
        lassign [open_gate_view $view $folder] view count
        incr removed $count
      }
      lappend views $view
    }
    set ::env($key) $views
  }
  return $removed
}
