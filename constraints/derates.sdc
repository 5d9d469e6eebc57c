# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MACROS
# The fakeram views are typical-only, so their own delays carry twice the
# design's derate.
set typical_only [matching get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -cell_delay -early 0.90 $typical_only
set_timing_derate -cell_delay -late 1.10 $typical_only
