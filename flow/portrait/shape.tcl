# ==============================================================================
# shape.tcl
# SRAM field, regions and lane band of the portrait outline
# ==============================================================================

# Slice s uses the SRAM in column floor(s / rows) and row s mod rows, so that
# the slices run west to east under their pins on the south edge.
proc sram_slot {slice} {
  return [list [expr {$slice % $::sram_rows}] [expr {$slice / $::sram_rows}]]
}

# The lane band along the north edge, in microns
proc lane_band_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [dbu_to_microns [$core xMin]] \
    [dbu_to_microns [expr {[$core yMax] - [microns_to_dbu $::lane_band_width]}]] \
    [dbu_to_microns [$core xMax]] [dbu_to_microns [$core yMax]]]
}

# Channels between the SRAM columns, the strip east of the field, the crossbar
# over the field and the lane band
proc layout_regions {} {
  set core [[ord::get_db_block] getCoreArea]
  set width [[[ord::get_db] findMaster $::sram_master] getWidth]
  lassign [sram_field] field_west field_east field_top channels
  set lane_south [expr {[$core yMax] - [microns_to_dbu $::lane_band_width]}]
  set regions {}
  set letter 0
  foreach channel $channels {
    lassign $channel west east
    lappend regions "channel_[string index ABCDEFGH $letter]" [list $west [$core yMin] $east $field_top]
    incr letter
  }
  lappend regions field_east [list $field_east [$core yMin] [$core xMax] $field_top]
  lappend regions crossbar [list [$core xMin] $field_top [$core xMax] $lane_south]
  lappend regions lane_band [list [$core xMin] $lane_south [$core xMax] [$core yMax]]
  return $regions
}
