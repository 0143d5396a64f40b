# Before the final database is written

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The scan stitcher names each lockup latch's output net after the latch, and
# write_verilog would then declare one name twice. Such nets take a suffix.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_q"
  }
}
