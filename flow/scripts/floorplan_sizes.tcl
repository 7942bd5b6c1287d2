# Outline of the bank, the channels and the strip, in sites and rows

# The bank core is sized for 56% utilization on the routed bank with its
# spares: about 380,000 um2 of cells and 770,133 um2 of RAMs need about
# 2,054,000 um2 of core, which is 3,813 sites by 297 rows. The strip holds
# two stacks of four symbol-buffer RAMs and the bands between them.
set site_width 0.48
set row_height 3.78
set bank_sites 3813
set bank_rows 297
set channel_sites 83
set strip_rows 160

set bank_width [expr {$bank_sites * $site_width}]
set bank_height [expr {$bank_rows * $row_height}]
set channel_width [expr {$channel_sites * $site_width}]
set strip_height [expr {$strip_rows * $row_height}]
set die_width [expr {2 * $bank_width + $channel_width}]
set die_height [expr {2 * $bank_height + $strip_height}]
