# rehearsal of a metal-only change on 1.4: cluster 7's buffer in series on
# _27016_, whose two loads then hang on its output
connect spare_c07_buf_0/A _27016_
move_loads _27016_ spare_c07_buf_0/Y _27016__buffered
