# Scan chains of bfe_top reordered by clock leaf once the tree is built

# The stitch after global placement (scan_stitch.tcl) orders each chain's top
# flops by place alone, so most shift links join flops on different clock
# leaves and see their skew with nothing between QN and SI to cover it. The
# tree stage's hold repair then put about 14,400 buffers into run top-16 and
# 16,470 into run top-18, most of them on scan inputs. The slice's reorder cut
# its hold misses before repair from 9,753 to 979. It runs here on the top's
# nine chains: each chain's top flops, from its port to the first slice pin or
# to its scan_out, are taken leaf by leaf. The first flop, the one nearest the
# chain's scan_in port, stays first, so that the port's link stays short (run
# top-15 missed setup by 325.2 ps on a long first link), and the last stays
# last. The long link from the first flop to its band is buffered by then,
# and the reorder follows links through their buffers.
set ::env(SCAN_CHAINS) 9
set ::env(SCAN_REORDER_KEEP_FIRST) 1
source [file join [file dirname $::env(TOP_FLOW_DIR)] common scan_reorder.tcl]
