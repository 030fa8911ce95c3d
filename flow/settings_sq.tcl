# Square derivative settings

# Floorplan
# The product's core area as a square of 702 rows by 3510 sites, 189.54 um a side. An aspect ratio of 1 gives the
# 2.16 um margin on every side, so the die is 193.86 um square.
set DIE_ASPECT_RATIO 1
set CORE_ROWS 702
set CORE_SITES 3510

# The four bank tiles take 174 um of the 189.5 um width, so the header macro moves into the south band. Its top
# stays this far below the row, to leave room for the merged read bus on its way to the output column.
set HEADER_PLACEMENT south
set HEADER_CORRIDOR 20
set OUTPUT_COLUMN_WIDTH 12
