.. ==================================================================
.. s1-synthesis.rst   First synthesis and the filter column count
.. ==================================================================

=========================================
Run S1: first synthesis and FILTER_COLS
=========================================

The full RTL was synthesized flat at the slow corner (LVT with SLVT
allowed, 943 ps) at FILTER_COLS 4 and 3, at commit 3b297ba. The counts
per unit come from a second run with every module kept apart, which
leaves out the 88 clock gates and the SRAM wrappers.

==============  =============  ==========  =============  ==========
Unit            Cells at 4     Flops at 4  Cells at 3     Flops at 3
==============  =============  ==========  =============  ==========
occ_lane x4     7,189          2,696       7,199          2,696
occ_vfilter x4  9,581          2,978       8,723          2,698
occ_hfilter x4  3,704          732         3,192          576
occ_sad x3      1,154          129         919            129
occ_fill_in     2,983          1,601       2,982          1,601
occ_offset      2,659          590         2,664          590
occ_vec_fifo    638            298         631            298
occ_res_out     540            212         539            212
occ_sched       298            118         298            118
occ_classify    190            7           205            7
occ_reset_sync  5              3           5              3
Flat total      28,114         9,359       26,351         8,923
==============  =============  ==========  =============  ==========

Three columns save 1,763 cells (6%), far less than the quarter of the
filter and SAD cells that the plan expected, because the row buffers,
the lanes and the fill buffers do not shrink with the column count.
The trial layout of four columns (run B2) holds 42,022 cells before
fill and taps, about 44,000 with taps, which is the count nearest to the
planned 50,000 placed cells. Both values keep T = 64, so FILTER_COLS
stays at 4.

Synthesis reported the clock met by 2 ps on its own layout estimate.
The first vertical filter stage had come out at about 900 ps before the
20 and 5 weights were moved into the second stage.
