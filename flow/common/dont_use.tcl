# Cells barred from repair, for the steps whose stock script does not set them
set_dont_use $::env(DONT_USE_CELLS)
