# Wires from one channel of a macro column to the next turn round the inner
# end of its back-to-back pair, and the first global route overflowed there.
# A partial blockage keeps cell density low beside each such pair, from the
# mouth of the channel above to that of the channel below.
set block [ord::get_db_block]
set core [$block getCoreArea]
set depth [ord::microns_to_dbu 120]
set overhang [ord::microns_to_dbu 100]
set back_gap [ord::microns_to_dbu 10]
set density 40
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
foreach lower $macros {
  foreach upper $macros {
    if {[$upper xMin] != [$lower xMin] || [$upper yMin] <= [$lower yMax] ||
        [$upper yMin] - [$lower yMax] > $back_gap} {
      continue
    }
    if {[$lower xMin] - [$core xMin] < [$core xMax] - [$lower xMax]} {
      set x0 [$lower xMax]
      set x1 [expr {$x0 + $depth}]
    } else {
      set x1 [$lower xMin]
      set x0 [expr {$x1 - $depth}]
    }
    set y0 [expr {[$lower yMin] - $overhang}]
    set y1 [expr {[$upper yMax] + $overhang}]
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setMaxDensity $density
    utl::report [format "mouth blockage at %d%%: x %.1f to %.1f, y %.1f to %.1f um" $density \
      [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $y1]]
  }
}
