# Before the floorplan: the barred cells, since the stock step repairs with
# none set, then the outline
source flow/common/dont_use.tcl
source flow/common/outline.tcl
