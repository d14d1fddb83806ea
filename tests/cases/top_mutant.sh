#!/bin/sh
# Deliberate mutants of the top's RTL, made only for the directed tests of
# surviving mutants. Never use the copy for anything else.
#
# top_mutant.sh NUMBER RTL_DIR OUT_DIR copies RTL_DIR to OUT_DIR with mutant
# NUMBER of the sign-off draw put in:
#   91  bit 9 of the FILLS counter's high half is stuck at 0 (ktex_top_event_counter.sv:26)
set -e
number=$1
source_dir=$2
out_dir=$3

mkdir -p "$out_dir"
cp "$source_dir"/*.sv "$out_dir"/

# Each edit must match exactly once, so a changed RTL line stops the script.
edit() {
  file=$out_dir/$1
  count=$(grep -c -F -- "$2" "$file" || true)
  if [ "$count" != 1 ]; then
    echo "top_mutant.sh: '$2' found $count times in $1" >&2
    exit 1
  fi
  sed -i "s@$3@$4@" "$file"
}

case $number in
  91)
    # only the FILLS counter carries the mutant, as in the draw
    edit ktex_top_event_counter.sv "module ktex_top_event_counter (" "module ktex_top_event_counter (" \
      "module ktex_top_event_counter #(parameter bit MUTATED = 1'b0) ("
    edit ktex_top_event_counter.sv "high_half <= high_half + 16'(carry_pending);" \
      "high_half <= high_half + 16'(carry_pending);" \
      "high_half <= (high_half + 16'(carry_pending)) \& ~(16'(MUTATED) << 9);"
    edit ktex_top_counters.sv "ktex_top_event_counter u_fills (" "ktex_top_event_counter u_fills (" \
      "ktex_top_event_counter #(.MUTATED(1'b1)) u_fills ("
    ;;
  *)
    echo "top_mutant.sh: no mutant $number" >&2
    exit 1
    ;;
esac
