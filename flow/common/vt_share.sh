#!/bin/sh
# Cell count and threshold mix of a netlist: SLVT may be at most 35% of cells
netlist=$1
awk '
  $1 ~ /_ASAP7_75t_(R|L|SL)$/ { cells++; split($1, part, "_"); vt[part[4]]++ }
  END {
    if (!cells) { print "no cells"; exit 1 }
    printf "cells %d: RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%\n", cells, 100 * vt["R"] / cells, 100 * vt["L"] / cells, 100 * vt["SL"] / cells
    if (vt["SL"] > 0.35 * cells) { print "SLVT above 35% of cells"; exit 1 }
  }' "$netlist"
