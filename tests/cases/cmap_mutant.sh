#!/bin/sh
# Deliberate mutants of the cmap RTL, made only for the equivalence proofs of
# surviving mutants. Never use the copy for anything else.
#
# cmap_mutant.sh NUMBER RTL_DIR OUT_DIR copies RTL_DIR to OUT_DIR with mutant
# NUMBER of the sign-off draw put in:
#   100  bank 2's last-line register is never set (ktex_cmap_bank.sv:116)
#   104  the r = 4 term of mshrs_ok_accept is stuck at 1 (ktex_cmap_mshr.sv:297)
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
    echo "cmap_mutant.sh: '$2' found $count times in $1" >&2
    exit 1
  fi
  sed -i "s@$3@$4@" "$file"
}

case $number in
  100)
    # only bank 2 carries the mutant, as in the draw
    edit ktex_cmap_bank.sv "last_valid <= 1'b1;" "last_valid <= 1'b1;" "last_valid <= !MUTATED;"
    edit ktex_cmap_bank.sv "import ktex_pkg::*;" "^  import ktex_pkg::\*;\$" "  import ktex_pkg::*; #(parameter bit MUTATED = 1'b0)"
    edit ktex_cmap.sv "ktex_cmap_bank u_bank (" "ktex_cmap_bank u_bank (" "ktex_cmap_bank #(.MUTATED(b == 2)) u_bank ("
    ;;
  104)
    edit ktex_cmap_mshr.sv ">= 7'd8) mshrs_ok_accept" ">= 7'd8) mshrs_ok_accept" ">= 7'd8 || r == 4) mshrs_ok_accept"
    ;;
  *)
    echo "cmap_mutant.sh: no mutant $number" >&2
    exit 1
    ;;
esac
