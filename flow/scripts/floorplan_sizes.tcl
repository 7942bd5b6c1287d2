# Outline of the bank, the channels and the strip, in sites and rows

# The bank core is sized for 56% utilization on the routed bank with its
# spares. The first routed bank of the grade (run g1, RTL of the freeze) had
# 425,916 um2 of cells beside 770,133 um2 of RAMs, which fills 2,139,000 um2
# of core at 55.9%. Both sides grow, so that the die keeps an aspect near
# 1.3: 3,920 sites by 302 rows, 1,881.60 x 1,141.56 um. The strip holds two
# stacks of four symbol-buffer RAMs and the bands between them. With 160 rows
# the capture band kept 9 rows, and global routing overflowed there on the
# RAMs' read data (run g1), so the strip has 184.
set site_width 0.48
set row_height 3.78
set bank_sites 3920
set bank_rows 302
set channel_sites 83
set strip_rows 184

set bank_width [expr {$bank_sites * $site_width}]
set bank_height [expr {$bank_rows * $row_height}]
set channel_width [expr {$channel_sites * $site_width}]
set strip_height [expr {$strip_rows * $row_height}]
set die_width [expr {2 * $bank_width + $channel_width}]
set die_height [expr {2 * $bank_height + $strip_height}]
