#!/bin/bash
# Run one of the project's own checks under its pending key. A failure that
# signoff/pending lists is open, not passed; a listed key whose check passes
# must have its row removed, so that fails too.
key="$1"
shift
listed=0
if grep -qE "^${key}([[:space:]]|$)" signoff/pending 2>/dev/null; then
  listed=1
fi

if "$@"; then
  if [ "$listed" = 1 ]; then
    echo "FAIL $key: passes, but signoff/pending still lists it"
    exit 1
  fi
  echo "PASS $key"
  exit 0
fi

if [ "$listed" = 1 ]; then
  echo "OPEN $key: fails, and signoff/pending lists it: $(grep -E "^${key}([[:space:]]|$)" signoff/pending | head -1)"
  exit 0
fi
echo "FAIL $key"
exit 1
