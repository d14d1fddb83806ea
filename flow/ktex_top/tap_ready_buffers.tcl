# tap_ready port buffers upsized
# Behind the specification's slow outside edge a BUFx2 port buffer took
# 49 ps, where the plan allows 90 ps in all to the lane's pin, and flat
# timing missed by 2.1 ps on tap1_ready. A BUFx6f took 25 ps there. The
# buffer is dont_touch, so repair cannot size it.
set block [ord::get_db_block]
set strong [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set upsized 0
foreach bterm [$block getBTerms] {
  if {![regexp {^tap[0-9]_ready$} [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set buffer [$iterm getInst]
    if {[[$buffer getMaster] getName] ne "BUFx2_ASAP7_75t_R"} continue
    set kept [$buffer isDoNotTouch]
    $buffer setDoNotTouch 0
    $buffer swapMaster $strong
    $buffer setDoNotTouch $kept
    incr upsized
  }
}
puts "Port buffers: $upsized tap_ready buffers upsized"
