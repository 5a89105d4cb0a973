# =============================================================================
# eco_status.tcl    ECO: revision 2 and sticky error flags in STATUS
# =============================================================================

# Release 1.4 reads ID as 0x474D4502 and sets STATUS bits 5 to 7 while the
# abandoned-frame, stray-beat and dropped-write counters are not zero. The
# change is made from spare cells alone. Three spare flip-flops hold the
# flags, each set through a NAND2 of its own Q_N and the complement of the
# event that makes its counter count. The read data of both read paths is
# patched for ID bits 0 and 1 and STATUS bits 5 to 7: a gate in front of each
# test-port read flip-flop and an AND-OR gate on a net in front of each bit
# of the reply queue's read data. Nothing but wires changes.

read_db $::env(START_DATABASE)

# Timing of release 1.3 at the slow corner, so that the cuts and taps go
# where the paths have room. Its extracted wires are scaled as sign-off
# scales them, since unscaled they read up to 0.4 ns of slack too much on
# the read paths.
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_sdc $::env(START_SDC)
source $::env(PROJECT_DIR)/scripts/extract_scaled.tcl
set start_spef [file join [file dirname $::env(ECO_NETS)] start_slow.spef]
scale_spef $::env(START_SPEF) $start_spef 1.12
read_spef $start_spef
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Tapped nets
# -----------------------------------------------------------------------------

# The candidates of each signal, found by function in release 1.3's netlist
set candidates [dict create]
set file [open $::env(ECO_NET_TABLE)]
foreach line [split [string trim [read $file]] "\n"] {
  lassign [split $line "\t"] signal polarity name
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name of $signal is not in the start database"
  }
  dict lappend candidates $signal [list $polarity $net]
}
close $file

# Flip-flops by their RTL name, without the synthesis suffix. Cells that
# repair added beside a register carry its name and a number.
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {"\\" ""} [$inst getName]]
  if {[regsub {\$_[A-Z0-9]+(_[A-Z0-9]+)*_$} $name "" base] && [$inst findITerm CLK] ne "NULL"} {
    if {[dict exists $registers $base]} {
      error "two registers named $base"
    }
    dict set registers $base $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "no register $name in the start database"
  }
  return [dict get $::registers $name]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc signal_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

proc net_arrival {net} {
  set pins [get_pins -of_objects [get_nets [$net getName]] -filter "direction==output"]
  set rise [get_property $pins arrival_max_rise]
  set fall [get_property $pins arrival_max_fall]
  if {$rise eq "" || $fall eq ""} {
    return 1e9
  }
  return [expr {max($rise, $fall)}]
}

proc net_slack {net} {
  set pins [get_pins -of_objects [get_nets [$net getName]] -filter "direction==output"]
  set slack [get_property $pins slack_max]
  return [expr {$slack eq "" || $slack eq "INF" ? 1e9 : $slack}]
}

proc compare {first second} {
  foreach a $first b $second {
    if {$a < $b} {
      return -1
    }
    if {$a > $b} {
      return 1
    }
  }
  return 0
}

# A net that gains a load, counted as connected so far. Copies without wires
# on Metal5 or above come first, then the earliest, in steps of 0.5 ns of
# release 1.3's latest arrival, then the nearest to the point. The core
# reset's copies go by distance alone, since a far one broke the
# capacitance limit of its buffer.
proc pick_tap {signal sense x y} {
  set best {}
  foreach candidate [dict get $::candidates $signal] {
    lassign $candidate polarity net
    if {$polarity ne $sense} {
      continue
    }
    if {[signal_loads $net] >= 8} {
      continue
    }
    lassign [centre [driver $net]] driver_x driver_y
    set early [expr {$signal eq "core_reset" ? 0 : round([net_arrival $net] / 0.5)}]
    set score [list [reaches_upper_metal $net] $early \
                 [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
    if {$best eq "" || [compare $score [lindex $best 0]] < 0} {
      set best [list $score $net]
    }
  }
  if {$best eq ""} {
    error "no copy of $signal with room for another load"
  }
  return [lindex $best 1]
}

proc load_centre {net} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [centre [$iterm getInst]] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
      incr count
    }
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driving cell"
}

# A net whose wires reach Metal5 or above would change those masks if it
# were rerouted, so such a net is tapped only where no other copy serves.
proc reaches_upper_metal {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shape    [odb::new_dbShape]
  set iterator [odb::new_dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set layer [expr {[$shape isVia] ? [[$shape getTechVia] getTopLayer] : [$shape getTechLayer]}]
    if {[$layer getRoutingLevel] >= 5} {
      return 1
    }
  }
  return 0
}

# -----------------------------------------------------------------------------
# Logic of the change
# -----------------------------------------------------------------------------

# Each gate: name, spare type, input connections, and what its output
# drives besides other gates. An input takes net:SIGNAL or low:SIGNAL (a
# tapped net of the signal or of its complement),
# gate:NAME or inverse:NAME (another gate's output or a flip-flop's Q_N),
# old:REGISTER (the net that drove the register's D pin), old:SIGNAL (a
# read-data net) or tie (the cluster's own tie-low net).
set gates {
  {flag_abandoned      dfrbp_1 {D gate:abandoned_next RESET_B net:core_reset} {}}
  {abandoned_next      nand2_1 {A inverse:flag_abandoned B low:abandon} {}}
  {flag_stray          dfrbp_1 {D gate:stray_next RESET_B net:core_reset} {}}
  {stray_next          nand2_1 {A inverse:flag_stray B low:stray} {}}
  {flag_dropped        dfrbp_1 {D gate:dropped_next RESET_B net:core_reset} {}}
  {dropped_next        nand2_1 {A inverse:flag_dropped B low:cfg_drop} {}}

  {tp_low_one          nor2_1  {A low:tp_middle_zero B low:tp_bottom_one} {}}
  {tp_low_one_drive    buf_2   {A gate:tp_low_one} {}}
  {tp_read_id          nor2_1  {A low:tp_read_id B low:tp_acted} {}}
  {tp_read_id_drive    buf_2   {A gate:tp_read_id} {}}
  {tp_bit_0            mux2_1  {A0 old:u_regs.tp_rdata[0] A1 tie S gate:tp_read_id_drive} {d:u_regs.tp_rdata[0]}}
  {tp_id_1             nor2_1  {A gate:tp_read_id_drive B old:u_regs.tp_rdata[1]} {}}
  {tp_bit_1            inv_2   {A gate:tp_id_1} {d:u_regs.tp_rdata[1]}}
}

# The decodes of the reads of addresses 0 and 1 reach their bits through a
# buffer beside each NOR2, since a NOR2 alone took 1.33 to 1.50 ns to drive
# the 110 fF of wire to the bits' clusters. ID bit 1 is an OR of it into the old data, a NOR2 and an inverter
# side by side. A mux with the select on its data input as well
# timed 0.2 ns apart in the layout's timer and in sign-off's, whose arcs
# from the select differ.

# Each test-port STATUS bit is built in one general cluster, next to its
# read flip-flop: the decode of address 1 (NAND3, NOR2) and the flag ORed
# into the old data (D = !(!old & !(select & flag)), two NAND2 and an
# inverter), because a shared decode gate missed the crossing's 7.692 ns
# bound by 0.97 ns and the muxes near the flip-flops ran out. When the
# select is high the old data is zero, as STATUS bits 7:5 read zero in
# revision 1. The decodes that they read are copied by buffers, as on the
# configuration side.
foreach signal {tp_high_zero tp_read} {
  lappend gates [list ${signal}_copy buf_2 [list A net:$signal] {}]
}
foreach {bit flag} {5 flag_abandoned 6 flag_stray 7 flag_dropped} {
  lappend gates [list tp_status_low_$bit nand3_1 [list A gate:tp_high_zero_copy B gate:tp_low_one_drive C gate:tp_read_copy] {}]
  lappend gates [list tp_select_$bit nor2_1 [list A gate:tp_status_low_$bit B low:tp_acted] {}]
  lappend gates [list tp_flag_$bit nand2_1 [list A gate:tp_select_$bit B gate:$flag] {}]
  lappend gates [list tp_old_$bit inv_2 [list A old:u_regs.tp_rdata\[$bit\]] {}]
  lappend gates [list tp_bit_$bit nand2_1 [list A gate:tp_old_$bit B gate:tp_flag_$bit] [list d:u_regs.tp_rdata\[$bit\]]]
}

# The address decodes that the reply selects read lie on the read path
# itself, and loading them with five far gates slowed that path by up to
# 2 ns. Each is tapped once, by a buffer beside its driver, which drives
# the selects.
foreach signal {cfg_high_zero cfg_low_zero cfg_low_one} {
  lappend gates [list ${signal}_copy buf_2 [list A low:$signal] {}]
}

# The reply queue's read data is cut on a net in front of its shared
# read-data net, at the place with the most setup slack among those that the
# net search found valid and that have no wire on Metal5 or above. Each cut
# takes an AND-OR built in one general cluster beside the cut's driver, an
# a21oi_1 and an inverter: for STATUS the flag ORed in while address 1 is
# read, for ID bit 1 the read of address 0. ID bit 0 reads 1 in revision 1
# and 0 in revision 2, so it is cut where its sense is inverted. Each has
# its own select gate in the same cluster, fed by buffered copies of the
# output unit's decodes of the address halves. The control clusters'
# a21o_1, 120 um and more from the cuts, missed setup by 0.19 ns on those
# wires.
# The general clusters' a21oi_1 that a cut can take, less those that an
# earlier round left out
set excluded_spares {}
if {[info exists ::env(SPARE_EXCLUDE)] && [file exists $::env(SPARE_EXCLUDE)]} {
  set file [open $::env(SPARE_EXCLUDE)]
  set excluded_spares [read $file]
  close $file
}
set free_and_or {}
foreach inst [$block getInsts] {
  if {[string match spare_g*_a21oi_1_* [$inst getName]] && [$inst getName] ni $excluded_spares} {
    lappend free_and_or [list [$inst getName] {*}[centre $inst]]
  }
}

# A cut's score is its slack in release 1.3 less the delay of the wire that
# it adds, at about 1.5 ps a um for a gate of drive 1 at the slow corner and
# less for stronger ones. The cut's driver then drives the wire to the
# a21oi_1 in place of its old wire, and the inverter (drive 2) drives the
# wire on to the old loads, so a cut behind a weak gate with a long wire
# gains. Scored by distance alone, bit 7 was cut in front of a buf_1 that
# then drove 58 fF from the end of the new wire.
proc drive {inst} {
  if {[regexp {_([0-9]+)$} [[$inst getMaster] getName] -> strength]} {
    return $strength
  }
  return 1
}

foreach {bit flag} {0 {} 1 {} 5 flag_abandoned 6 flag_stray 7 flag_dropped} {
  set wanted [expr {$bit == 0 ? "-" : "+"}]
  set cut {}
  set best_score -1e9
  foreach candidate [dict get $candidates insert\[$bit\]] {
    lassign $candidate polarity net
    if {$polarity ne $wanted || [reaches_upper_metal $net]} {
      continue
    }
    set driver [driver $net]
    lassign [centre $driver] driver_x driver_y
    lassign [load_centre $net] load_x load_y
    set old_wire [expr {abs($driver_x - $load_x) + abs($driver_y - $load_y)}]
    set strength [drive $driver]
    foreach spare_cell $free_and_or {
      lassign $spare_cell name x y
      set to_spare [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      set to_load  [expr {abs($x - $load_x) + abs($y - $load_y)}]
      set added [expr {0.0015 * (($to_spare - $old_wire) / $strength + $to_load / 2.0)}]
      set score [expr {[net_slack $net] - $added}]
      if {$score > $best_score} {
        set cut $candidate
        set best_score $score
        set best_spare $name
        set best_added $added
      }
    }
  }
  if {$cut eq ""} {
    error "no place to cut the read data of bit $bit within Metal1 to Metal4"
  }
  set free_and_or [lsearch -all -inline -not -index 0 $free_and_or $best_spare]
  dict set chosen_and_or $bit $best_spare
  puts [format "read data bit %d cut at %s (%s), slack %.3f ns in release 1.3, wire adds %.3f ns by %s" $bit \
          [[lindex $cut 1] getName] [lindex $cut 0] [net_slack [lindex $cut 1]] $best_added $best_spare]
  dict set candidates cut\[$bit\] [list $cut]
  set select gate:reply_select_$bit
  set low_half [expr {$bit < 2 ? "cfg_low_zero" : "cfg_low_one"}]
  set term [expr {$bit < 2 ? $select : "gate:$flag"}]
  lappend gates [list reply_select_$bit nor2_1 [list A gate:cfg_high_zero_copy B gate:${low_half}_copy] {}]
  lappend gates [list reply_or_$bit a21oi_1 [list A1 $select A2 $term B1 old:cut\[$bit\]] {}]
  lappend gates [list reply_bit_$bit inv_2 [list A gate:reply_or_$bit] [list loads:cut\[$bit\]]]
}

set output_pin {dfrbp_1 Q mux2_1 X a21oi_1 Y nand3_1 Y nand2_1 Y nor2_1 Y inv_2 Y buf_2 X}

# -----------------------------------------------------------------------------
# Places
# -----------------------------------------------------------------------------

# Each gate goes to the mean of the cells it connects, other gates
# included, found by relaxation from the fixed ends.
proc anchor {connection} {
  lassign [split $connection :] kind name
  switch $kind {
    net - low {
      # The core reset reaches every region, so it places nothing.
      if {$name eq "core_reset"} {
        return {}
      }
      set sense [expr {$kind eq "net" ? "+" : "-"}]
      foreach candidate [dict get $::candidates $name] {
        if {[lindex $candidate 0] eq $sense} {
          return [centre [driver [lindex $candidate 1]]]
        }
      }
    }
    old - d {
      if {[dict exists $::candidates $name]} {
        return [load_centre [lindex [dict get $::candidates $name] 0 1]]
      }
      return [centre [register $name]]
    }
    loads {
      return [load_centre [lindex [dict get $::candidates $name] 0 1]]
    }
    gate - inverse {
      return [dict get $::place $name]
    }
  }
  return {}
}


# A mux in a read path sits at its cut, which weighs as much as the
# other connections together, so that the cut's wires stay short.
set cut_weight 4
set place [dict create]
foreach gate $gates {
  dict set place [lindex $gate 0] {}
}
for {set round 0} {$round < 30} {incr round} {
  foreach gate $gates {
    lassign $gate name type inputs drives
    set points {}
    foreach {pin connection} $inputs {
      if {[string match old:* $connection]} {
        lappend points {*}[lrepeat $cut_weight [anchor $connection]]
      } else {
        lappend points [anchor $connection]
      }
    }
    foreach connection $drives {
      lappend points {*}[lrepeat $cut_weight [anchor $connection]]
    }
    foreach other $gates {
      foreach {pin connection} [lindex $other 2] {
        if {$connection eq "gate:$name" || $connection eq "inverse:$name"} {
          lappend points [dict get $place [lindex $other 0]]
        }
      }
    }
    set x 0.0
    set y 0.0
    set count 0
    foreach point $points {
      if {[llength $point] == 2} {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
        incr count
      }
    }
    if {$count > 0} {
      dict set place $name [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}

# Each select gate sits at its mux, so that the select's wire is short, and
# each decode buffer at the decode that it copies.
foreach {signal sense} {cfg_high_zero - cfg_low_zero - cfg_low_one - tp_high_zero + tp_read +} {
  set kind [expr {$sense eq "+" ? "net" : "low"}]
  dict set place ${signal}_copy [centre [driver [pick_tap $signal $sense {*}[anchor $kind:$signal]]]]
}
foreach gate $gates {
  set name [lindex $gate 0]
  if {[regexp {^(tp|reply)_select_([0-9])$} $name -> side bit]} {
    set mux [expr {$side eq "tp" ? "tp_bit_$bit" : "reply_bit_$bit"}]
    dict set place $name [dict get $place $mux]
  }
}

# -----------------------------------------------------------------------------
# Spares
# -----------------------------------------------------------------------------

# The nearest-spare script takes the gates in order, scarce types first,
# and gives each the nearest unused spare of its type. Within a type, the
# muxes on the reply queue's read data go first, since their paths have the
# least slack, and within the selects, those of the reply queue. Spares
# whose outputs the router could not reach in an earlier
# round are left out, as are those taken already.
set order {a21oi_1 nand3_1 mux2_1 nor2_1 nand2_1 inv_2 buf_2 dfrbp_1}
set spare [dict create]

proc assign_spares {names} {
  set requests [open $::env(SPARE_REQUESTS) w]
  foreach type $::order {
    foreach first {1 0} {
      foreach gate $::gates {
        lassign $gate name gate_type inputs drives
        set early [expr {[string match loads:* [lindex $drives 0]] || [string match reply_* $name]
                         || [string match tp_bit_* $name]}]
        if {$name in $names && $gate_type eq $type && $early == $first} {
          set kind [expr {[regexp {^(tp_status_low|reply_or)_[0-9]$} $name] ? " general" : ""}]
          puts $requests "$name $type [join [dict get $::place $name]]$kind"
        }
      }
    }
  }
  close $requests

  set excluded [open $::env(SPARE_REQUESTS).excluded w]
  if {[info exists ::env(SPARE_EXCLUDE)] && [file exists $::env(SPARE_EXCLUDE)]} {
    set file [open $::env(SPARE_EXCLUDE)]
    puts -nonewline $excluded [read $file]
    close $file
  }
  dict for {name inst} $::spare {
    puts $excluded [$inst getName]
  }
  close $excluded

  foreach line [split [string trim [exec python3 $::env(PROJECT_DIR)/scripts/spare_cells.py \
                                       --def $::env(START_DEF) --requests $::env(SPARE_REQUESTS) \
                                       --exclude $::env(SPARE_REQUESTS).excluded]] "\n"] {
    lassign [split $line "\t"] name instance cluster x y distance
    set inst [$::block findInst $instance]
    if {$inst eq "NULL" || ![string match spare_* $instance]} {
      error "spare $instance for $name is not in the start database"
    }
    dict set ::spare $name $inst
    $inst setDoNotTouch 0
    puts [format "%-20s %-26s %8.1f um from its place" $name $instance $distance]
  }
}

# Three rounds of requests. First the gates that fix a place: an a21oi_1
# for each reply cut, the one that its score chose, the flag flip-flops, the
# test-port mux of bit 0 and inverter of bit 1, and one NAND3 for each
# test-port STATUS bit at its flip-flop, each of which takes a general
# cluster for its bit. Second the gates beside them: each reply bit's
# inverter and select in its a21oi_1's cluster, the NOR2 of ID bit 1 beside
# its inverter, the buffers of the address decodes beside their NOR2, the
# rest of each test-port STATUS bit in its NAND3's cluster, and each decode copy
# at the driver of the decode net that it will tap. Last the flags' NAND2
# gates at their flip-flops.
set second {}
set third {}
foreach gate $gates {
  set name [lindex $gate 0]
  if {[string match *_next $name]} {
    lappend third $name
  } elseif {[regexp {^(reply_(select|bit)_[0-9]|tp_(select|flag|old|bit)_[567]|tp_id_1|tp_(read_id|low_one)_drive|.*_copy)$} $name]} {
    lappend second $name
  }
}
set first {}
foreach gate $gates {
  set name [lindex $gate 0]
  if {$name ni $second && $name ni $third} {
    lappend first $name
  }
  if {[regexp {^tp_status_low_([0-9])$} $name -> bit]} {
    dict set place $name [dict get $place tp_bit_$bit]
  }
  if {[regexp {^reply_or_([0-9])$} $name -> bit]} {
    dict set place $name [centre [$block findInst [dict get $chosen_and_or $bit]]]
  }
}
assign_spares $first
foreach name $second {
  if {[regexp {^reply_(select|bit)_([0-9])$} $name -> kind bit]} {
    dict set place $name [centre [dict get $spare reply_or_$bit]]
  } elseif {[regexp {^tp_(select|flag|old|bit)_([567])$} $name -> kind bit]} {
    dict set place $name [centre [dict get $spare tp_status_low_$bit]]
  } elseif {$name eq "tp_id_1"} {
    dict set place $name [centre [dict get $spare tp_bit_1]]
  } elseif {[regexp {^(tp_read_id|tp_low_one)_drive$} $name -> driven]} {
    dict set place $name [centre [dict get $spare $driven]]
  }
}
assign_spares $second
foreach name $third {
  regexp {^(.*)_next$} $name -> flag
  dict set place $name [centre [dict get $spare flag_$flag]]
}
assign_spares $third

# -----------------------------------------------------------------------------
# Connections
# -----------------------------------------------------------------------------

set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
  return $net
}

# Output nets first, so that every gate can be reached by name
set output [dict create]
foreach gate $gates {
  lassign $gate name type
  set inst [dict get $spare $name]
  set pin [$inst findITerm [dict get $output_pin $type]]
  if {[$pin getNet] ne "NULL"} {
    error "spare [$inst getName] drives [[$pin getNet] getName] already"
  }
  set net [odb::dbNet_create $block eco_$name]
  $pin connect $net
  dict set output $name [touch $net]
}

# A flip-flop's Q_N gets a net only where a gate reads it
foreach gate $gates {
  foreach {pin connection} [lindex $gate 2] {
    lassign [split $connection :] kind target
    if {$kind eq "inverse" && ![dict exists $output inverse:$target]} {
      set net [odb::dbNet_create $block eco_${target}_low]
      [[dict get $spare $target] findITerm Q_N] connect $net
      dict set output inverse:$target [touch $net]
    }
  }
}

proc tapped {signal sense inst} {
  return [pick_tap $signal $sense {*}[centre $inst]]
}

# Old data nets keep their drivers and lose their loads to the muxes.
set old_net [dict create]
foreach gate $gates {
  lassign $gate name type inputs drives
  foreach connection $drives {
    lassign [split $connection :] kind target
    set new [dict get $output $name]
    if {$kind eq "d"} {
      set pin [[register $target] findITerm D]
      set old [$pin getNet]
      if {[signal_loads $old] != 1} {
        error "D net of $target has other loads"
      }
      $pin disconnect
      $pin connect $new
    } else {
      set old [lindex [dict get $candidates $target] 0 1]
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $new
        }
      }
    }
    dict set old_net $target [touch $old]
  }
}

foreach gate $gates {
  lassign $gate name type inputs
  set inst [dict get $spare $name]
  foreach {pin connection} $inputs {
    lassign [split $connection :] kind target
    set iterm [$inst findITerm $pin]
    switch $kind {
      tie     { continue }
      net     { set net [tapped $target + $inst] }
      low     { set net [tapped $target - $inst] }
      gate    { set net [dict get $output $target] }
      inverse { set net [dict get $output inverse:$target] }
      old     { set net [dict get $old_net $target] }
    }
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [touch $net]
  }
}

# Spares in use stay dont_touch, as all spares are.
foreach gate $gates {
  set inst [dict get $spare [lindex $gate 0]]
  if {[lindex $gate 1] ne "dfrbp_1"} {
    $inst setDoNotTouch 1
  }
}

# Every touched net keeps within the cells' fanout limit of 8.
dict for {name net} $touched {
  if {[signal_loads $net] > 8} {
    error "net $name has [signal_loads $net] loads"
  }
}

# -----------------------------------------------------------------------------
# Wires and records
# -----------------------------------------------------------------------------

# The touched nets lose their wires and are routed again by the next step.
set upper {}
dict for {name net} $touched {
  if {[reaches_upper_metal $net]} {
    lappend upper $name
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "[dict size $touched] nets touched, [llength $upper] of them had wires on Metal5 or above: $upper"

set file [open $::env(ECO_NETS) w]
puts $file [join [lsort [dict keys $touched]] "\n"]
close $file

set file [open $::env(SPARES_USED) w]
puts $file "instance,master,cluster,pin,net"
foreach gate $gates {
  set inst [dict get $spare [lindex $gate 0]]
  regexp {^(spare_[gc][0-9]+)_} [$inst getName] -> cluster
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    puts $file [join [list [$inst getName] [[$inst getMaster] getName] $cluster [[$iterm getMTerm] getName] \
                        [expr {$net eq "NULL" ? "" : [$net getName]}]] ,]
  }
}
close $file

# The spare flip-flops hold the RTL's flag registers, under the names that
# synthesis of the patched RTL gives them, for the equivalence job.
set file [open $::env(REGISTER_MAP) w]
foreach {gate register} {flag_abandoned abandoned_seen flag_stray stray_seen flag_dropped dropped_seen} {
  puts $file "[[dict get $spare $gate] getName] u_regs.${register}\$_DFFE_PP0P_"
}
close $file

# Distance from each used spare to the cells it now connects
set file [open $::env(ECO_REPORT) w]
puts $file [format "%-16s %-26s %-12s %-28s %-32s %9s" gate spare pin net "far end" "um"]
foreach gate $gates {
  set name [lindex $gate 0]
  set inst [dict get $spare $name]
  lassign [centre $inst] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      lassign [centre [$other getInst]] other_x other_y
      puts $file [format "%-16s %-26s %-12s %-28s %-32s %9.1f" $name [$inst getName] [[$iterm getMTerm] getName] \
                    [$net getName] "[[$other getInst] getName]/[[$other getMTerm] getName]" \
                    [expr {abs($other_x - $x) + abs($other_y - $y)}]]
    }
  }
}
close $file

write_def $::env(PATCHED_DEF)
