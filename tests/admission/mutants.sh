#!/bin/sh
# Copies of the RTL with one part of the admission rule undone, on which the work estimate checker must fail.
#   idle   the cmap clears a lane's share after the quiet cycles alone (ktex_cmap_channel.sv)
#   hold   the lane's hold falls when its last replay enters the expander (ktex_lane.sv)
#   reset  rel_idle is 0 in reset (ktex_lane.sv)
# mutants.sh NAME RTL_DIR OUT_DIR
set -e
name=$1
source_dir=$2
out_dir=$3

mkdir -p "$out_dir"
cp "$source_dir"/*.sv "$out_dir"/

# Each edit must match exactly once, so a changed RTL line stops the script.
edit() {
  file=$out_dir/$1
  count=$(grep -c -F -- "$2" "$file" || true)
  if [ "$count" != 1 ]; then
    echo "mutants.sh: '$2' found $count times in $1" >&2
    exit 1
  fi
  sed -i "s@$3@$4@" "$file"
}

case $name in
  idle)
    edit ktex_cmap_channel.sv "(quiet == 3'(QUIET_CYCLES) && lane_idle)" "(quiet == 3'(QUIET_CYCLES) \&\& lane_idle)" "(quiet == 3'(QUIET_CYCLES))"
    ;;
  hold)
    edit ktex_lane.sv "!staged_valid && !busy_resolution &&" "!staged_valid \&\& !busy_resolution \&\&" "!staged_valid \&\&"
    ;;
  reset)
    edit ktex_lane.sv "rel_idle <= 1'b1;" "rel_idle <= 1'b1;" "rel_idle <= 1'b0;"
    ;;
  *)
    echo "mutants.sh: no mutant $name" >&2
    exit 1
    ;;
esac
