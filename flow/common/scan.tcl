# ==============================================================================
# scan.tcl: scan flop swap and chain stitching by location
# ==============================================================================

# Each level's config.mk gives the SCAN_* settings.

namespace eval scan {
  variable swap_from {^DFFHQNx[123]_ASAP7_75t_(L|R|SL)$}
  variable passing   {^(BUF|INV|HB[1-4])x}
  # Flops in one stripe of a clock net's walk
  variable stripe_flops 24

  proc block {} { ord::get_db_block }

  proc env_list {name} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return {}
  }

  proc matches_any {name patterns} {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { return 1 }
    }
    return 0
  }

  # Driver of a net: {bterm NAME}, {iterm ITERM} or {}.
  proc driver {net} {
    if {$net eq "NULL" || $net eq ""} { return {} }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list bterm [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { return [list iterm $iterm] }
    }
    return {}
  }

  # First input pin of a buffer, inverter or clock gate that passes the signal on.
  proc passing_input {inst} {
    variable passing
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} { return [$inst findITerm CLK] }
    if {[regexp $passing $master]} { return [$inst findITerm A] }
    return {}
  }

  # Port at the root of a clock net, through buffers and clock gates.
  proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
      set source [driver $net]
      if {![llength $source]} { return {} }
      lassign $source kind object
      if {$kind eq "bterm"} { return $object }
      set input [passing_input [$object getInst]]
      if {$input eq ""} { return {} }
      set net [$input getNet]
    }
    return {}
  }

  # Domain name of a flop, from SCAN_DOMAINS; {} when its clock is not traced.
  proc domain_of {inst} {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} { return {} }
    set root [clock_root $clock]
    foreach entry [env_list SCAN_DOMAINS] {
      lassign [split $entry :] domain ports
      if {$root in [split $ports ,]} { return $domain }
    }
    return {}
  }

  # Source of a data net through buffers and inverters: {bterm NAME}, {iterm ITERM} or {}.
  proc data_source {net} {
    variable passing
    for {set depth 0} {$depth < 64} {incr depth} {
      set source [driver $net]
      if {![llength $source]} { return {} }
      lassign $source kind object
      if {$kind eq "bterm"} { return $source }
      set inst [$object getInst]
      if {![regexp $passing [[$inst getMaster] getName]]} { return $source }
      set net [[$inst findITerm A] getNet]
    }
    return {}
  }

  # Loads of a net through buffers and inverters.
  proc data_loads {net} {
    variable passing
    set loads {}
    set waiting [list $net]
    while {[llength $waiting]} {
      set waiting [lassign $waiting net]
      if {[llength [$net getBTerms]]} { lappend loads port }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp $passing [[$inst getMaster] getName]]} {
          set output [$inst getFirstOutput]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend waiting [$output getNet] }
        } else {
          lappend loads $iterm
        }
      }
    }
    return $loads
  }

  # ----------------------------------------------------------------------------
  # Synchronizer stages
  # ----------------------------------------------------------------------------
  # The flop that is the only load of this flop's output, through buffers and
  # inverters, when it lies in the same domain; {} otherwise.
  proc next_stage {inst} {
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { return {} }
    set loads [data_loads [$output getNet]]
    if {[llength $loads] != 1 || [lindex $loads 0] eq "port"} { return {} }
    set next [[lindex $loads 0] getInst]
    if {[[[lindex $loads 0] getMTerm] getName] ne "D" || ![[$next getMaster] isSequential]} { return {} }
    if {[domain_of $next] ne [domain_of $inst]} { return {} }
    return $next
  }

  # A first stage takes its data, through buffers and inverters only, from an
  # asynchronous port, an asynchronous pin of a block (SCAN_ASYNC_PINS, as
  # INSTANCE/PIN) or a flop of another domain, and feeds nothing but the next
  # stage. A register that takes a static input and feeds logic is no
  # synchronizer. Each later stage is the only load of the stage before it.
  proc synchronizer_stages {flops} {
    set async_ports [env_list SCAN_ASYNC_PORTS]
    set async_pins [env_list SCAN_ASYNC_PINS]
    set stages {}
    foreach inst $flops {
      set data [$inst findITerm D]
      if {$data eq "NULL"} continue
      set source [data_source [$data getNet]]
      if {![llength $source]} continue
      lassign $source kind object
      if {$kind eq "bterm"} {
        set foreign [matches_any $object $async_ports]
      } elseif {[[[$object getInst] getMaster] isBlock]} {
        set foreign [matches_any "[[$object getInst] getName]/[[$object getMTerm] getName]" $async_pins]
      } else {
        set from [$object getInst]
        set foreign [expr {[[$from getMaster] isSequential] && [domain_of $from] ne [domain_of $inst]}]
      }
      if {!$foreign || [next_stage $inst] eq ""} continue
      set stage $inst
      while {$stage ne "" && ![dict exists $stages [$stage getName]]} {
        dict set stages [$stage getName] 1
        set stage [next_stage $stage]
      }
    }
    return $stages
  }

  # ----------------------------------------------------------------------------
  # Swap
  # ----------------------------------------------------------------------------
  # Replaces each plain DFFHQN flop by SDFHx1 of the same Vt, with SE on scan_en.
  # Synchronizer stages, flops with a set or clear, and excluded flops stay.
  proc swap {scan_enable} {
    variable swap_from
    set block [block]
    set enable_net [[$block findBTerm $scan_enable] getNet]

    set flops {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isSequential]} { lappend flops $inst }
    }
    set stages [synchronizer_stages $flops]
    set excluded [env_list SCAN_EXCLUDE]

    set swapped 0
    set kept [dict create synchronizer 0 excluded 0 untraced 0 other 0]
    foreach inst $flops {
      set name [$inst getName]
      set master_name [[$inst getMaster] getName]
      if {![regexp $swap_from $master_name -> vt]} {
        dict incr kept other
      } elseif {[dict exists $stages $name]} {
        dict incr kept synchronizer
      } elseif {[matches_any $name $excluded]} {
        dict incr kept excluded
      } elseif {[domain_of $inst] eq ""} {
        dict incr kept untraced
      } else {
        set nets {}
        foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$vt] $name]
        dict for {pin net} $nets {
          if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
        }
        [$scan_inst findITerm SE] connect $enable_net
        incr swapped
      }
    }
    utl::info FLW 910 "scan swap: $swapped flops to SDFHx1; kept [dict get $kept synchronizer] synchronizer stages,\
      [dict get $kept other] flops with set, clear or other masters, [dict get $kept excluded] excluded,\
      [dict get $kept untraced] with an untraced clock"
    if {[dict get $kept untraced]} {
      utl::error FLW 911 "[dict get $kept untraced] plain flops have a clock outside SCAN_DOMAINS"
    }
    return $swapped
  }

  # ----------------------------------------------------------------------------
  # Stitch
  # ----------------------------------------------------------------------------
  proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }

  # Chains per domain in proportion to the flop count, at least one each.
  proc share_chains {counts total} {
    set domains [dict keys $counts]
    set flops 0
    dict for {domain count} $counts { incr flops $count }
    if {[llength $domains] > $total} {
      utl::error FLW 912 "[llength $domains] scan domains for $total chains"
    }
    set shares {}
    set remainders {}
    set given 0
    dict for {domain count} $counts {
      set exact [expr {double($count) * $total / $flops}]
      set whole [expr {max(1, int(floor($exact)))}]
      dict set shares $domain $whole
      incr given $whole
      lappend remainders [list $domain [expr {$exact - $whole}]]
    }
    foreach entry [lsort -real -decreasing -index 1 $remainders] {
      if {$given >= $total} break
      dict incr shares [lindex $entry 0]
      incr given
    }
    if {$given > $total} {
      utl::error FLW 916 "scan domains need $given chains, over $total"
    }
    return $shares
  }

  # Orders one domain's flops into chains. The flops of one clock net (a bank
  # gate's, or the domain's own before its tree is built) run together, since
  # flops on different trees can be clocked 60 ps apart and every scan input
  # that crosses between trees then needs hold repair. The nets follow one
  # another from west to east, each walked in stripes of the placement, and
  # the sequence is cut into chains of equal count.
  proc order_domain {flops chains} {
    variable stripe_flops
    set by_net {}
    foreach inst $flops {
      dict lappend by_net [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set groups {}
    dict for {net members} $by_net {
      set placed [lmap inst $members { concat [list $inst] [location $inst] }]
      set sum_x 0
      foreach entry $placed { incr sum_x [lindex $entry 1] }
      lappend groups [list [expr {$sum_x / [llength $placed]}] $placed]
    }
    set sequence {}
    foreach group [lsort -integer -index 0 $groups] {
      set placed [lsort -integer -index 1 [lindex $group 1]]
      set stripes [expr {max(1, [llength $placed] / $stripe_flops)}]
      for {set stripe 0} {$stripe < $stripes} {incr stripe} {
        set first [expr {$stripe * [llength $placed] / $stripes}]
        set last  [expr {($stripe + 1) * [llength $placed] / $stripes - 1}]
        set order [expr {$stripe % 2 ? "-decreasing" : "-increasing"}]
        foreach entry [lsort -integer $order -index 2 [lrange $placed $first $last]] {
          lappend sequence [lindex $entry 0]
        }
      }
    }
    set count [llength $sequence]
    set ordered {}
    for {set chain 0} {$chain < $chains} {incr chain} {
      set first [expr {$chain * $count / $chains}]
      set last  [expr {($chain + 1) * $count / $chains - 1}]
      lappend ordered [lrange $sequence $first $last]
    }
    return $ordered
  }

  proc remove_if_unloaded {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} return
    }
    set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
    odb::dbNet_destroy $net
    foreach inst $drivers {
      if {[regexp {^TIE} [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
  }

  # A buffer beside a port, placed at the core edge nearest the port pin.
  proc port_buffer {port input_net output_net} {
    set block [block]
    set master [[ord::get_db] findMaster $::env(SCAN_BUFFER_CELL)]
    set buffer [odb::dbInst_create $block $master "scan_port_buffer_[string map {[ _ ] {}} $port]"]
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output_net
    set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin yMin]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
  }

  # Net that a chain's first scan input takes: the output of the port buffer,
  # which is added when the flow put none on the unread port.
  proc scan_in_net {port} {
    set net [[[block] findBTerm $port] getNet]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] == 1} {
      set inst [[lindex $loads 0] getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} { return [[$inst getFirstOutput] getNet] }
    }
    foreach iterm $loads { $iterm disconnect }
    set buffered [odb::dbNet_create [block] "scan_port_net_[string map {[ _ ] {}} $port]"]
    port_buffer $port $net $buffered
    return $buffered
  }

  # Points a scan output port at the chain's last flop through a port buffer:
  # the one the flow put there, or a new one in place of the tie cell.
  proc connect_scan_out {port net} {
    set port_net [[[block] findBTerm $port] getNet]
    set source [driver $port_net]
    if {[llength $source] && [lindex $source 0] eq "iterm"} {
      set inst [[lindex $source 1] getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        set input [$inst findITerm A]
        set old [$input getNet]
        $input disconnect
        $input connect $net
        remove_if_unloaded $old
        return
      }
      [lindex $source 1] disconnect
      set in_use 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { set in_use 1 }
      }
      if {!$in_use && [regexp {^TIE} [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    port_buffer $port $net $port_net
  }

  proc stitch {} {
    set block [block]
    set in_ports  [env_list SCAN_IN_PORTS]
    set out_ports [env_list SCAN_OUT_PORTS]
    set limit $::env(SCAN_CHAIN_LIMIT)

    set by_domain {}
    foreach inst [$block getInsts] {
      if {[$inst findITerm SI] eq "NULL" || ![regexp {^SDFH} [[$inst getMaster] getName]]} continue
      dict lappend by_domain [domain_of $inst] $inst
    }
    if {[dict exists $by_domain {}]} {
      utl::error FLW 913 "[llength [dict get $by_domain {}]] scan flops have a clock outside SCAN_DOMAINS"
    }
    set counts [dict map {domain flops} $by_domain { llength $flops }]
    set shares [share_chains $counts [llength $in_ports]]

    set chains {}
    dict for {domain flops} $by_domain {
      foreach chain [order_domain $flops [dict get $shares $domain]] {
        if {[llength $chain] > $limit} {
          utl::error FLW 914 "a $domain chain holds [llength $chain] flops, over $limit"
        }
        set x 0
        foreach inst $chain { incr x [lindex [location $inst] 0] }
        lappend chains [list [expr {$x / [llength $chain]}] $domain $chain]
      }
    }

    # Ports and chains pair up west to east.
    set ports {}
    foreach in_port $in_ports out_port $out_ports {
      set box [[lindex [[$block findBTerm $in_port] getBPins] 0] getBBox]
      lappend ports [list [$box xMin] $in_port $out_port]
    }
    set ports  [lsort -integer -index 0 $ports]
    set chains [lsort -integer -index 0 $chains]

    set length 0
    set listing [open $::env(SCAN_CHAIN_FILE) w]
    # Each flop shifts in the previous flop's QN, so a flop at position k holds
    # the bit taken at scan_in inverted k times, and scan_out gives it inverted
    # once per flop of the chain.
    puts $listing "# chain INDEX DOMAIN SCAN_IN SCAN_OUT LENGTH OUTPUT_SENSE"
    puts $listing "#   POSITION FLOP STATE_SENSE (sense of the bit taken at scan_in)"
    foreach port $ports chain $chains {
      lassign $port - in_port out_port
      lassign $chain - domain flops
      set previous [scan_in_net $in_port]
      set sense [expr {[llength $flops] % 2 ? "inverted" : "true"}]
      puts $listing "chain [lsearch -exact $in_ports $in_port] $domain $in_port $out_port [llength $flops] $sense"
      set position 0
      set last_location {}
      foreach inst $flops {
        set here [location $inst]
        if {[llength $last_location]} {
          set length [expr {$length + abs([lindex $here 0] - [lindex $last_location 0]) + abs([lindex $here 1] - [lindex $last_location 1])}]
        }
        set last_location $here
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
        $scan_input connect $previous
        puts $listing "  $position [$inst getName] [expr {$position % 2 ? "inverted" : "true"}]"
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "scan_net_[$inst getName]"]
          $output connect $previous
        }
        incr position
      }
      connect_scan_out $out_port $previous
    }
    close $listing
    utl::info FLW 915 "scan stitch: [llength $chains] chains ([join [lmap {domain share} $shares { list $domain $share }] {, }]),\
      [format %.0f [ord::dbu_to_microns $length]] um between flops"
  }
}
