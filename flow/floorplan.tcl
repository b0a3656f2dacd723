source $::env(CHEST_FLOW)/setup.tcl

read_verilog $build/synth.v
link_design chest
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# outline
# sized so that the routed instance area of run r05 (17,027 um2 with taps, tree and hold cells) fills
# 50% of the L's core, at 1.6 times as wide as tall; 579 rows and a width of 585 M4 and M5 pitches
set die_width 257.04
set die_height 160.65
set notch_width_share 0.35
set notch_height_share 0.40
set site_width 0.054
set row_height 0.27

# revision B cedes a band of whole rows along the south edge, a twentieth of the height, and keeps
# A's coordinates, so the band must be an even number of rows for every rail to keep A's supply
set revision A
if {[info exists ::env(CHEST_REVISION)]} {
  set revision $::env(CHEST_REVISION)
}
switch $revision {
  A { set band_rows 0 }
  B { set band_rows [expr {int(ceil($die_height / 20 / $row_height))}] }
  default { error "revision $revision is neither A nor B" }
}
if {$band_rows % 2} {
  error "a band of $band_rows rows would swap the rails"
}
set die_bottom [expr {$band_rows * $row_height}]
puts [format "revision %s, die from y %.2f um" $revision $die_bottom]

# the margin is a multiple of the row height and of the M4 and M5 pitches, so that srams placed on
# whole rows from the core's corner also sit on track
set core_margin 2.16
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 $die_bottom $die_width $die_height] \
  -core_area [list $core_margin [expr {$die_bottom + $core_margin}] [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# make_tracks counts from the die's corner, which B raises by no multiple of the M4 and M6 pitches,
# so B's patterns are cut back to A's tracks strictly inside its die, where A's pins stand
if {$band_rows} {
  set band [expr {round($die_bottom * $dbu)}]
  set top [expr {round($die_height * $dbu)}]
  foreach grid [$block getTrackGrids] {
    set layer [$grid getTechLayer]
    set columns {}
    for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
      lappend columns [$grid getGridPatternX $index]
    }
    set lines {}
    for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
      lassign [$grid getGridPatternY $index] origin count step
      set origin [expr {$origin - $band}]
      set origin [expr {$origin + (($band - $origin) / $step + 1) * $step}]
      lappend lines [list $origin [expr {($top - $origin - 1) / $step + 1}] $step]
    }
    odb::dbTrackGrid_destroy $grid
    set grid [odb::dbTrackGrid_create $block $layer]
    foreach pattern $columns {
      $grid addGridPatternX {*}$pattern
    }
    foreach pattern $lines {
      $grid addGridPatternY {*}$pattern
    }
  }
}

# core edges as the rows give them
set core_left 1e9
set core_bottom 1e9
set core_right 0
set core_top 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set core_left [expr {min($core_left, [$box xMin] / double($dbu))}]
  set core_bottom [expr {min($core_bottom, [$box yMin] / double($dbu))}]
  set core_right [expr {max($core_right, [$box xMax] / double($dbu))}]
  set core_top [expr {max($core_top, [$box yMax] / double($dbu))}]
}

# notch, on whole sites and rows of A's outline, which B keeps
set notch_left [expr {$core_left + round(($die_width * (1 - $notch_width_share) - $core_left) / $site_width) * $site_width}]
set notch_bottom [expr {$core_bottom + round(($die_height * (1 - $notch_height_share) - $core_bottom) / $row_height) * $row_height}]
puts "notch from x $notch_left um and y $notch_bottom um"

# rows in the notch's height end at its west edge, and so does the row below it: its top rail lies
# on the notch's south edge, and half of that rail's width, in its cells and in the grid's rails,
# would reach into the notch (9 nm, release check of 1.2)
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < round($notch_bottom * $dbu)} continue
  set name [$row getName]
  set site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites [expr {int(round(($notch_left * $dbu - [lindex $origin 0]) / ($site_width * $dbu)))}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [expr {round($site_width * $dbu)}]
}

# hard blockages keep cells and wires out of the notch. The routing blockage covers the notch to its
# edges, so that the router keeps every wire its spacing away and the grid's straps end short of
# them; the equalizer's pins end on the edges from the L's side. A blockage that started
# 0.1 um inside (release 1.2) let wires, vias and strap ends reach up to 59 nm into the notch
set notch [list $notch_left $notch_bottom $die_width $die_height]
set notch_blockage [odb::dbBlockage_create $block {*}[lmap value $notch {expr {round($value * $dbu)}}]]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}[lmap value $notch {expr {round($value * $dbu)}}]
}

# srams
proc srams {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc sram_size {master} {
  set cell [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$cell getWidth] / double($dbu)}] [expr {[$cell getHeight] / double($dbu)}]]
}

# x on pairs of sites and y on whole rows that are also M4 tracks, so the pins on the sram's west or
# (mirrored) east edge meet the tracks; place_macro checks the tracks again for the mirrored ones
proc place_sram {name x y orient} {
  set x [expr {floor($x / 0.108 + 1e-6) * 0.108}]
  set y [expr {floor($y / 2.16 + 1e-6) * 2.16}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

set capture [srams fakeram_256x128]
set banks [srams fakeram_256x64]
set rows [srams fakeram_32x46]
set quarters [srams fakeram7_256x32]
set taps [srams fakeram7_64x28]
if {[llength $capture] != 2 || [llength $banks] != 4 || [llength $rows] != 4 || [llength $quarters] != 2 || [llength $taps] != 1} {
  error "expected 2, 4, 4, 2 and 1 srams, found $capture $banks $rows $quarters $taps"
}
lassign [sram_size fakeram_256x128] capture_width capture_height
lassign [sram_size fakeram_256x64] bank_width bank_height
lassign [sram_size fakeram_32x46] row_width row_height_sram
lassign [sram_size fakeram7_256x32] quarter_width quarter_height
lassign [sram_size fakeram7_64x28] tap_width tap_height

# channels: every sram pin is on one side edge; a channel there holds the pin escapes and about five
# hold buffers an input (a 256x128 has 138 inputs, 50 um2 of buffers against 700 um2 of channel);
# the other sides keep a row-cut halo only
set pin_channel 8.64
set halo 1.08
set lane_channel 21.6

# capture: both at the west edge, pins east, the sample wires pass over them on M5 and above
set capture_bottom [expr {$die_bottom + ($die_height - $die_bottom) * 0.575 - $capture_height / 2}]
place_sram [lindex $capture 0] $core_left $capture_bottom MY
place_sram [lindex $capture 1] [expr {$core_left + $capture_width + $pin_channel}] $capture_bottom MY
set capture_right [expr {$core_left + 2 * $capture_width + $pin_channel}]

# B's core edge falls between grid lines, so the south banks stand on the first line above it
set bank_y [expr {ceil($core_bottom / 2.16 - 1e-6) * 2.16}]

# banks 0 and 1 on the south edge of the west arm, pins facing the lane logic between them,
# each row table on top of its bank with its pins on the same side
set bank0_x [expr {$capture_right + $pin_channel}]
set bank1_x [expr {$bank0_x + $bank_width + $lane_channel}]
set row_y [expr {$bank_y + $bank_height + 2 * $halo}]
place_sram [lindex $banks 0] $bank0_x $bank_y MY
place_sram [lindex $rows 0] [expr {$bank0_x + $bank_width - $row_width}] $row_y MY
place_sram [lindex $banks 1] $bank1_x $bank_y R0
place_sram [lindex $rows 1] $bank1_x $row_y R0

# banks 2 and 3 in the east arm, bank 3 flush with the east edge
set bank2_x [expr {$notch_left + 4 * $halo}]
set bank3_x [expr {$core_right - $bank_width}]
place_sram [lindex $banks 2] $bank2_x $bank_y MY
place_sram [lindex $rows 2] [expr {$bank2_x + $bank_width - $row_width}] $row_y MY
place_sram [lindex $banks 3] $bank3_x $bank_y R0
place_sram [lindex $rows 3] $bank3_x $row_y R0

# rebuild tables flush with the north edge against the notch, leaving a channel for the equalizer
# pins and their registers; the tap store sits under quarter table 0, pins toward the rebuild
set quarter_y [expr {$core_top - $quarter_height}]
set quarter1_x [expr {$notch_left - $pin_channel - $quarter_width}]
set quarter0_x [expr {$quarter1_x - $pin_channel - $quarter_width}]
place_sram [lindex $quarters 0] $quarter0_x $quarter_y R0
place_sram [lindex $quarters 1] $quarter1_x $quarter_y R0
place_sram [lindex $taps 0] [expr {$quarter0_x + $quarter_width - $tap_width}] [expr {$quarter_y - 2 * $halo - $tap_height}] R0

# every sram inside the rows, clear of the notch and of every other sram
set placed {}
foreach name [concat $capture $banks $rows $quarters $taps] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}] left bottom right top
  puts [format "%-40s %-16s %-3s %8.3f %8.3f" $name [[$inst getMaster] getName] [$inst getOrient] $left $bottom]
  if {$left < $core_left - 1e-6 || $bottom < $core_bottom - 1e-6 || $right > $core_right + 1e-6 || $top > $core_top + 1e-6} {
    error "$name lies outside the core"
  }
  if {$right > $notch_left && $top > $notch_bottom} {
    error "$name reaches into the notch"
  }
  foreach other $placed {
    lassign $other other_name other_left other_bottom other_right other_top
    if {$left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top} {
      error "$name overlaps $other_name"
    }
  }
  lappend placed [list $name $left $bottom $right $top]
  $inst setPlacementStatus LOCKED
}

# rows around the srams, taps and end caps; the kit wants every cell within 30 um of a tap
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# pins
proc bus {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# spread pins evenly between two points of one edge, each on a track of its layer; side is the
# direction from the edge into the block, and the pin runs 0.4 um that way
proc spread_pins {names layer_name side edge start end} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set width [expr {[$layer getWidth] / double($dbu)}]
  set depth 0.4
  if {$side in {north south}} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set step [expr {($end - $start) / double([llength $names])}]
  set index 0
  foreach name $names {
    set along [expr {$start + ($index + 0.5) * $step}]
    set track [lindex $tracks [lsearch -sorted -integer -bisect $tracks [expr {round($along * $dbu)}]]]
    set along [expr {$track / double($dbu)}]
    switch $side {
      east { place_pin -pin_name $name -layer $layer_name -location [list [expr {$edge + $depth / 2}] $along] -pin_size [list $depth $width] }
      west { place_pin -pin_name $name -layer $layer_name -location [list [expr {$edge - $depth / 2}] $along] -pin_size [list $depth $width] }
      north { place_pin -pin_name $name -layer $layer_name -location [list $along [expr {$edge + $depth / 2}]] -pin_size [list $width $depth] }
      south { place_pin -pin_name $name -layer $layer_name -location [list $along [expr {$edge - $depth / 2}]] -pin_size [list $width $depth] }
    }
    incr index
  }
}

if {$revision eq "A"} {
  # samples on the west edge above 15% of the height, on M6 because the capture srams block M1 to M4
  set samples {}
  foreach port {rx0 rx1} {
    lappend samples {*}[bus ${port}_tdata 96] ${port}_tvalid ${port}_tlast ${port}_tready
  }
  spread_pins $samples M6 east 0 [expr {0.15 * $die_height + $core_margin}] [expr {$die_height - 2 * $core_margin}]

  # equalizer on the notch's west and south edges, two channels on each, handshake at the corner
  set equalizer_west [concat eq_valid eq_ready eq_last [bus eq_data 64]]
  set equalizer_south [lrange [bus eq_data 128] 64 end]
  spread_pins $equalizer_west M4 west $notch_left [expr {$notch_bottom + $core_margin}] [expr {$die_height - 2 * $core_margin}]
  spread_pins $equalizer_south M3 south $notch_bottom [expr {$notch_left + $core_margin}] [expr {$die_width - 2 * $core_margin}]

  # ring on the south edge near the centre, between banks 1 and 2
  set ring_pins [concat ring_in_valid [bus ring_in_data 8] [bus ring_out_data 8] ring_out_valid]
  set ring_start [expr {max($bank1_x + $bank_width + $pin_channel, $die_width / 2 - 10)}]
  spread_pins $ring_pins M3 north 0 $ring_start [expr {$ring_start + 20}]

  # clocks, resets and scan on the north edge of the west arm, clocks in the middle
  set north_pins {}
  foreach chain {0 1 2 3} {
    lappend north_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  lappend north_pins ring_clk ring_rst_n clk rst_n scan_en
  foreach chain {4 5 6 7 8} {
    lappend north_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  spread_pins $north_pins M3 south $die_height [expr {0.1 * $notch_left}] [expr {0.9 * $notch_left}]
} else {
  # B takes every pin from A's pin file, the south ones raised by the band, in the shape that
  # spread_pins gives them
  set pins_file $::env(CHEST_FLOW)/pins.txt
  if {[info exists ::env(CHEST_PINS)]} {
    set pins_file $::env(CHEST_PINS)
  }
  set depth 0.4
  set file [open $pins_file]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign $line name side layer_name x y
    if {$side eq "south"} {
      set y [expr {$y + $die_bottom}]
    }
    set width [expr {[[$tech findLayer $layer_name] getWidth] / double($dbu)}]
    if {$side in {west east notch_west}} {
      set size [list $depth $width]
    } else {
      set size [list $width $depth]
    }
    place_pin -pin_name $name -layer $layer_name -location [list $x $y] -pin_size $size
  }
  close $file
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a place: $unplaced"
}

write_db $build/floorplan.odb
