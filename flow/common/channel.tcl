# Hard blockage over an SRAM pin channel, in dbu. The rows are cut at the
# channel as well, because the tapcell step cuts them only at the macro halo
# and would leave its end caps inside the blockage.
proc block_channel { block x1 y1 x2 y2 } {
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2 } {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orientation [$row getOrient]
    set spacing [$row getSpacing]
    set west_sites [expr { ($x1 - [$box xMin]) / $spacing }]
    set east_x [expr { [$box xMin] + (($x2 - [$box xMin] + $spacing - 1) / $spacing) * $spacing }]
    set east_sites [expr { ([$box xMax] - $east_x) / $spacing }]
    odb::dbRow_destroy $row
    if { $west_sites > 0 } {
      odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orientation HORIZONTAL \
        $west_sites $spacing
    }
    if { $east_sites > 0 } {
      odb::dbRow_create $block ${name}_east $site $east_x [$box yMin] $orientation HORIZONTAL \
        $east_sites $spacing
    }
  }
}
