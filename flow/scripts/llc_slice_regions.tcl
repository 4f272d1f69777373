# ============================================================================
# llc_slice_regions.tcl
# Port registers held next to their pins
# ============================================================================

# The ring budgets leave the top about 0.39 ns between a ring pin and its
# register, so the ring registers stay in columns at the west and east edges
# at spine height. The AXI4-Lite registers and the node number stay in the
# strip under the north pins. Other cells may share these regions.

set block [ord::get_db_block]
set core  [$block getCoreArea]

set core_left   [ord::dbu_to_microns [$core xMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top    [ord::dbu_to_microns [$core yMax]]
set centre      [expr {($core_left + $core_right) / 2}]

set bank        [[ord::get_db] findMaster llc_bank]
set bank_height [ord::dbu_to_microns [$bank getHeight]]
set halo        2.16
set spine_bottom [expr {$core_bottom + $bank_height + $halo}]

set ring_depth 16.2
set axi_width  120.0
set axi_depth  10.8

proc hold_registers {name box patterns} {
  set block  [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {!$count} {
    error "Region $name holds no register."
  }
  puts "regions: $name holds $count registers in {$box}"
}

# ----------------------------------------------------------------------------
# Ring, west and east edges
# ----------------------------------------------------------------------------

hold_registers ring_west \
  [list $core_left $spine_bottom [expr {$core_left + $ring_depth}] $core_top] \
  {u_ring_stop.in_valid_q* u_ring_stop.in_flit_q* u_ring_stop.in_credit_q*}

hold_registers ring_east \
  [list [expr {$core_right - $ring_depth}] $spine_bottom $core_right $core_top] \
  {u_ring_stop.out_valid_q* u_ring_stop.out_flit_q* u_ring_stop.out_credit_q*}

# ----------------------------------------------------------------------------
# AXI4-Lite, north edge
# ----------------------------------------------------------------------------

hold_registers axi_north \
  [list [expr {$centre - $axi_width / 2}] [expr {$core_top - $axi_depth}] \
        [expr {$centre + $axi_width / 2}] $core_top] \
  {u_regs.u_axi.* node_id_q*}
