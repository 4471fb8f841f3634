# Antenna diodes at the SRAMs
#
# The SRAM's abstract gives each pin's gate area and the metal of its own wire on Metal2, but the
# router's antenna check does not add that wire, which takes up to 41% of the technology LEF's
# cumulative ratio of 200, nor does it see the diffusion of an SRAM output, which joins the net
# only through the macro's own metal. Release 1.5's GDS, read with the kit's antenna deck counting
# a diode or a driver only from the metal that joins it, had three nets over the ratio where
# check_antennas passed: u_win2's A_BIST_ADDR[5] and [7] and u_win0's A_BIST_ADDR[4], at 232 to
# 240 on Metal4, with the pin's side of each net joined to its driver only over the window row on
# Metal5. repair_antennas leaves such nets even with a margin of 45%, and a new route moves the
# fault to other nets. So every SRAM input gets a diode of its own just outside the halo at its pin,
# and every gate that an SRAM output drives one beside the gate, on their nets: at placement, ahead
# of repair and the clock tree, and again at global route and in the ECO for the pins and gates that
# repair has since put on new nets. The strict count of scripts/antenna_strict.sh judges the GDS.

# A pin's diode counts as its own within this many um (Manhattan, centre to centre) of the pin. The
# diode is put 2 um outside the halo, in rows that are 69 to 96% full over the next 40 um (the tree
# stage of release 1.5), so legalization moves it up to 48 um farther. The rows there are the
# channel on the pin's side of the macro, through which the pin's wires leave it on Metal2 to
# Metal4, so the diode joins the pin's wires below Metal5.
set macro_diode_reach [expr {$macro_halo + 50.0}]
# A load's diode counts within this many um of the centre of the load's cell
set load_diode_reach 60.0

proc diode_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Whether the net holds a diode within reach (um) of the point x y (database units)
proc diode_near {net x y reach} {
  global antenna_diode
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $antenna_diode} continue
    lassign [diode_centre $inst] dx dy
    if {abs($dx - $x) + abs($dy - $y) <= $reach * $dbu} {
      return 1
    }
  }
  return 0
}

# Every SRAM pin that needs a diode, as a list of {net x y reach target kind name}: the point is the
# pin's centre for an input and the load cell's centre for a gate that an output drives, the target
# the place to put a new diode. The clock pins join only once the clock tree is built (clocks 1): with
# a diode on an SRAM's clock net the tree builder's latency balancing crashed (signal 11 in
# cts::LatencyBalancer::buildGraph), since it takes each sink on a clock net for a register or a
# buffer.
proc macro_diode_sites {{clocks 1}} {
  global macro_halo macro_diode_reach load_diode_reach antenna_diode sram_clock_pins
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sites {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set io [$mterm getIoType]
      if {$io eq "INPUT"} {
        if {!$clocks && [$mterm getName] in $sram_clock_pins} continue
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
          utl::error FLW 130 "no shape for [$inst getName]/[$mterm getName]"
        }
        # Just outside the halo, on the macro's edge nearest the pin
        set margin [expr {round(($macro_halo + 2) * $dbu)}]
        set edges [list \
          [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $margin}]] \
          [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $margin}]] \
          [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $margin}] $y] \
          [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $margin}] $y]]
        lassign [lindex [lsort -integer -index 0 $edges] 0] - tx ty
        lappend sites [list $net $x $y $macro_diode_reach [list $tx $ty] input \
          "[$inst getName]/[$mterm getName]"]
      } elseif {$io eq "OUTPUT"} {
        foreach load [$net getITerms] {
          set cell [$load getInst]
          if {$cell eq $inst || [[$cell getMaster] isBlock] || ![$load isInputSignal]} continue
          if {[[$cell getMaster] getName] eq $antenna_diode} continue
          lassign [diode_centre $cell] x y
          lappend sites [list $net $x $y $load_diode_reach [list [expr {[[$cell getBBox] xMax]}] $y] load \
            "[$cell getName]/[[$load getMTerm] getName]"]
        }
      }
    }
  }
  return $sites
}

# A diode on each site that has none within reach. Returns the number added.
proc add_macro_diodes {prefix {clocks 1}} {
  global antenna_diode
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $antenna_diode]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set height [$master getHeight]
  set count 0
  array set kinds {input 0 load 0}
  set n 0
  foreach site [macro_diode_sites $clocks] {
    lassign $site net x y reach target kind name
    if {[diode_near $net $x $y $reach]} continue
    while {[$block findInst ${prefix}_$n] ne "NULL"} {
      incr n
    }
    set diode [odb::dbInst_create $block $master ${prefix}_$n]
    [$diode findITerm A] connect $net
    odb::dbStringProperty_create $diode cfe_diode_site $name
    lassign $target tx ty
    set tx [expr {min(max($tx, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set ty [expr {min(max($ty - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $diode setLocation $tx $ty
    $diode setPlacementStatus PLACED
    incr kinds($kind)
    incr count
  }
  puts "SRAM diodes: $count added ($kinds(input) at inputs, $kinds(load) at gates that an output drives)"
  return $count
}

# Diodes that follow their pins through repair
# Fanout repair, tie-cell repair and buffering move an SRAM pin or a gate to a new net and may leave
# its diode on the old one, or take the diode with other loads: in the placement stage's repair of
# the first trial, 1,294 of 1,598 SRAM inputs lost their diode so. Each diode that add_macro_diodes
# puts down carries the name of its pin or gate (the property cfe_diode_site), and
# macro_diode_links reads them before a repair; follow_macro_diodes then puts each diode back on the
# net of its pin or gate, and removes a diode whose gate repair removed.
proc macro_diode_links {} {
  global antenna_diode
  set links [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $antenna_diode} continue
    set property [odb::dbStringProperty_find $inst cfe_diode_site]
    if {$property eq "NULL"} continue
    dict set links [$inst getName] [$property getValue]
  }
  return $links
}

# Once legalized, the SRAM diodes are locked in place: legalization after the placement stage's
# repair, with the diodes free, moved 266 of them up to 105 um from their pins, into the rows that
# u_grid's pins face.
proc lock_macro_diodes {} {
  global antenna_diode
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $antenna_diode} continue
    if {[odb::dbStringProperty_find $inst cfe_diode_site] eq "NULL"} continue
    if {[$inst getPlacementStatus] ne "LOCKED"} {
      $inst setPlacementStatus LOCKED
      incr count
    }
  }
  puts "SRAM diodes: $count locked in place"
}

proc follow_macro_diodes {links label} {
  set block [ord::get_db_block]
  set moved 0
  set removed 0
  dict for {diode_name pin_name} $links {
    set diode [$block findInst $diode_name]
    if {$diode eq "NULL"} continue
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]}]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    if {$net eq "NULL"} {
      odb::dbInst_destroy $diode
      incr removed
      continue
    }
    set diode_iterm [$diode findITerm A]
    if {[$diode_iterm getNet] ne $net} {
      $diode_iterm disconnect
      $diode_iterm connect $net
      incr moved
    }
  }
  puts "SRAM diodes, $label: [dict size $links] linked, $moved back on their pin's or gate's net, $removed removed with their gate"
  remove_unloaded_buffers $label
}

# Fanout repair can give a group of diodes a buffer of their own; once the diodes are back on their
# pins' nets that buffer drives nothing (in the second trial the global route's repair left
# wire11802, an sg13g2_buf_16, on a net of its own, and the detailed route stopped with DRT-0222).
# Every buffer, inverter, delay or tie cell whose output net has no load and no port goes, until
# none is left, and so does a net left with no pin. Tie cells: tie-cell repair gives each load of a
# tie net a tie cell of its own, the diodes of tied SRAM inputs included, and once the diodes were
# back on their pins' nets, r43's views held tie cells that drove nothing (the view check failed on
# sram_diode_1002_9966/L_HI and others). Spare cells are kept from change and stay.
proc remove_unloaded_buffers {label} {
  set block [ord::get_db_block]
  set removed 0
  while 1 {
    set found {}
    foreach inst [$block getInsts] {
      if {[$inst isDoNotTouch] || ![regexp {^sg13g2_(buf|inv|dlygate|tie)} [[$inst getMaster] getName]]} continue
      set loaded 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} {
          set loaded 1
          continue
        }
        foreach other [$net getITerms] {
          if {$other ne $iterm && [$other isInputSignal]} {
            set loaded 1
            break
          }
        }
      }
      if {!$loaded} {
        lappend found $inst
      }
    }
    if {![llength $found]} break
    foreach inst $found {
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          lappend nets [$iterm getNet]
        }
      }
      puts "SRAM diodes, $label: [$inst getName] ([[$inst getMaster] getName]) drives nothing and goes"
      odb::dbInst_destroy $inst
      incr removed
      foreach net $nets {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
          odb::dbNet_destroy $net
        }
      }
    }
  }
  puts "SRAM diodes, $label: $removed cells that drove nothing removed"
}

# After legalization every site should hold a diode within reach. At placement the stage stops on
# any that lacks one. At global route and in the ECO, where the rows are fuller and a new diode may
# be legalized farther, each such site is listed with its nearest diode, and the strict count of the
# GDS judges it.
proc check_macro_diodes {label {stop 1} {clocks 1}} {
  global antenna_diode
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  array set total {input 0 load 0}
  set missing {}
  foreach site [macro_diode_sites $clocks] {
    lassign $site net x y reach target kind name
    incr total($kind)
    if {[diode_near $net $x $y $reach]} continue
    set nearest ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] ne $antenna_diode} continue
      lassign [diode_centre $inst] dx dy
      set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    lappend missing "$name ([$net getName], nearest diode [expr {$nearest eq "" ? "none" : [format "%.1f um" $nearest]}])"
  }
  puts "SRAM diodes, $label: $total(input) inputs and $total(load) gates that an output drives,\
    [llength $missing] without a diode within reach"
  if {![llength $missing]} return
  if {$stop} {
    utl::error FLW 131 "[llength $missing] SRAM pins or loads without a diode: [join [lrange $missing 0 19] {, }]"
  }
  foreach line $missing {
    utl::warn FLW 132 "SRAM diode beyond reach: $line"
  }
}
